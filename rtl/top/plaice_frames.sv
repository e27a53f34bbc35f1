// Frame handling between the ingress, the four engines and the output
module plaice_frames
  import plaice_frames_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_ready,
  input  logic         in_held,
  input  logic         in_taken,
  output logic         in_allow,
  output logic         in_allow_after,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_last,
  input  logic         out_ready,

  output logic [3:0]   ld_start,
  output logic [15:0]  ld_size,
  output logic [19:0]  ld_tag,
  output logic [3:0]   ld_valid,
  output logic [255:0] ld_data,
  input  logic [3:0]   ld_ready,
  input  logic [3:0]   dr_valid,
  input  logic [127:0] dr_data,
  input  logic [3:0]   dr_last,
  input  logic [19:0]  dr_tag,
  output logic [3:0]   dr_ready,

  output logic [3:0]   queue_en,
  output logic [3:0]   queue_we,
  output logic [35:0]  queue_addr,
  output logic [255:0] queue_wdata,
  input  logic [255:0] queue_rdata,
  output logic         seq_en,
  output logic         seq_we,
  output logic [8:0]   seq_addr,
  output logic [15:0]  seq_wdata,
  output logic [15:0]  seq_mask,
  input  logic [15:0]  seq_rdata,
  output logic         reorder_en,
  output logic         reorder_we,
  output logic [8:0]   reorder_addr,
  output logic [31:0]  reorder_wdata,
  input  logic [31:0]  reorder_rdata,

  input  logic         admit_enable,
  input  logic [15:0]  timeout,
  input  logic         stop,
  output logic         out_idle,

  output logic         event_admitted,
  output logic         event_released,
  output logic         event_drop_format,
  output logic         event_drop_late,
  output logic         event_drop_duplicate,
  output logic         event_gap,
  output logic         event_drop_word,
  output logic         decode_valid,
  output logic [15:0]  decode_cycles,
  output logic [3:0]   engine_busy,
  output logic [5:0]   frames_admitted,
  output logic         seq_ready,
  output logic [5:0]   frames_in_flight
);

  // descriptor and decision
  logic        desc_valid;
  logic [8:0]  desc_terminal;
  logic [7:0]  desc_sequence;
  logic [3:0]  desc_size;
  logic [2:0]  desc_rate;
  logic        decide_valid;
  logic [1:0]  decide_kind;
  logic [1:0]  decide_bank;
  logic        admit_valid;
  logic        choice_valid;
  logic [1:0]  choice_bank;

  // ingress writes
  logic        write_valid;
  logic        write_last;
  logic [3:0]  read_soon;
  logic        take_pending;

  // frame table
  logic [4:0]  free_entry;
  logic [4:0]  entries_used;
  logic [4:0]  granules_free;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] check;
  logic [ENTRIES-1:0] expired;
  logic        all_waiting;
  logic [ENTRIES-1:0] match_same;
  logic [ENTRIES-1:0] match_later;
  logic [ENTRIES-1:0] match_earlier;
  logic [8:0]  key_terminal;
  logic [7:0]  key_sequence;
  logic [ENTRIES-1:0] read_select;
  logic [4:0]  read_entry;
  logic [8:0]  read_terminal;
  logic [7:0]  read_sequence;
  logic [3:0]  read_size;
  logic [2:0]  read_rate;
  logic [4:0]  grant_entry;
  logic [3:0]  grant_size;
  logic [4:0]  granule_entry;
  logic [1:0]  granule_index;
  logic [4:0]  granule;
  logic        check_clear_valid;
  logic        release_valid;
  logic        timeout_tick;

  // reorder and output
  logic        start_ready;
  logic        start_valid;
  logic [3:0]  start_size;
  logic [31:0] start_header;
  logic        drain_last_valid;
  logic [1:0]  drain_last_engine;
  logic        done_valid;
  logic [4:0]  done_entry;
  logic        entry_free_valid;
  logic [4:0]  entry_free_entry;
  logic        granule_free_valid;
  logic [4:0]  granule_free_granule;

  plaice_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_marker            (in_data[63]),
    .in_fields            (in_data[27:0]),
    .in_ready             (in_ready),
    .port_held            (in_held),
    .port_taken           (in_taken),
    .port_allow           (in_allow),
    .port_allow_after     (in_allow_after),
    .seq_ready            (seq_ready),
    .desc_valid           (desc_valid),
    .desc_terminal        (desc_terminal),
    .desc_sequence        (desc_sequence),
    .desc_size            (desc_size),
    .desc_rate            (desc_rate),
    .decide_valid         (decide_valid),
    .decide_kind          (decide_kind),
    .decide_bank          (decide_bank),
    .write_valid          (write_valid),
    .write_last           (write_last),
    .read_soon            (read_soon),
    .take_pending         (take_pending),
    .event_admitted       (event_admitted),
    .event_drop_format    (event_drop_format),
    .event_drop_late      (event_drop_late),
    .event_drop_duplicate (event_drop_duplicate),
    .event_drop_word      (event_drop_word)
  );

  plaice_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .choose_size       (desc_size),
    .choice_valid      (choice_valid),
    .choice_bank       (choice_bank),
    .admit_valid       (admit_valid),
    .admit_bank        (decide_bank),
    .admit_entry       (free_entry),
    .admit_size        (desc_size),
    .write_valid       (write_valid),
    .write_last        (write_last),
    .write_data        (in_data),
    .read_soon         (read_soon),
    .grant_entry       (grant_entry),
    .grant_size        (grant_size),
    .drain_last_valid  (drain_last_valid),
    .drain_last_engine (drain_last_engine),
    .ld_start          (ld_start),
    .ld_size           (ld_size),
    .ld_tag            (ld_tag),
    .ld_valid          (ld_valid),
    .ld_data           (ld_data),
    .ld_ready          (ld_ready),
    .queue_en          (queue_en),
    .queue_we          (queue_we),
    .queue_addr        (queue_addr),
    .queue_wdata       (queue_wdata),
    .queue_rdata       (queue_rdata),
    .decode_valid      (decode_valid),
    .decode_cycles     (decode_cycles),
    .engine_busy       (engine_busy)
  );

  plaice_frame_table u_frame_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .alloc_valid          (admit_valid),
    .alloc_terminal       (desc_terminal),
    .alloc_sequence       (desc_sequence),
    .alloc_size           (desc_size),
    .alloc_rate           (desc_rate),
    .free_entry           (free_entry),
    .entries_used         (entries_used),
    .granules_free        (granules_free),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .check_clear_valid    (check_clear_valid),
    .release_valid        (release_valid),
    .entry_free_valid     (entry_free_valid),
    .entry_free_entry     (entry_free_entry),
    .granule_free_valid   (granule_free_valid),
    .granule_free_granule (granule_free_granule),
    .timeout_tick         (timeout_tick),
    .waiting              (waiting),
    .check                (check),
    .expired              (expired),
    .all_waiting          (all_waiting),
    .key_terminal         (key_terminal),
    .key_sequence         (key_sequence),
    .match_same           (match_same),
    .match_later          (match_later),
    .match_earlier        (match_earlier),
    .read_select          (read_select),
    .read_terminal        (read_terminal),
    .read_sequence        (read_sequence),
    .read_size            (read_size),
    .read_rate            (read_rate),
    .grant_entry          (grant_entry),
    .grant_size           (grant_size),
    .granule_entry        (granule_entry),
    .granule_index        (granule_index),
    .granule              (granule)
  );

  plaice_reassembly u_reassembly (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .admit_enable      (admit_enable),
    .timeout           (timeout),
    .stop              (stop),
    .desc_valid        (desc_valid),
    .desc_terminal     (desc_terminal),
    .desc_sequence     (desc_sequence),
    .desc_size         (desc_size),
    .decide_valid      (decide_valid),
    .decide_kind       (decide_kind),
    .decide_bank       (decide_bank),
    .choice_valid      (choice_valid),
    .choice_bank       (choice_bank),
    .admit_valid       (admit_valid),
    .granules_free     (granules_free),
    .waiting           (waiting),
    .check             (check),
    .expired           (expired),
    .all_waiting       (all_waiting),
    .match_same        (match_same),
    .match_later       (match_later),
    .match_earlier     (match_earlier),
    .key_terminal      (key_terminal),
    .key_sequence      (key_sequence),
    .read_select       (read_select),
    .read_entry        (read_entry),
    .read_terminal     (read_terminal),
    .read_sequence     (read_sequence),
    .read_size         (read_size),
    .read_rate         (read_rate),
    .check_clear_valid (check_clear_valid),
    .release_valid     (release_valid),
    .timeout_tick      (timeout_tick),
    .start_ready       (start_ready),
    .start_valid       (start_valid),
    .start_size        (start_size),
    .start_header      (start_header),
    .seq_en            (seq_en),
    .seq_we            (seq_we),
    .seq_addr          (seq_addr),
    .seq_wdata         (seq_wdata),
    .seq_mask          (seq_mask),
    .seq_rdata         (seq_rdata),
    .seq_ready         (seq_ready),
    .event_gap         (event_gap)
  );

  plaice_reorder u_reorder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .dr_valid             (dr_valid),
    .dr_data              (dr_data),
    .dr_last              (dr_last),
    .dr_tag               (dr_tag),
    .dr_ready             (dr_ready),
    .reorder_en           (reorder_en),
    .reorder_we           (reorder_we),
    .reorder_addr         (reorder_addr),
    .reorder_wdata        (reorder_wdata),
    .reorder_rdata        (reorder_rdata),
    .granule_entry        (granule_entry),
    .granule_index        (granule_index),
    .granule              (granule),
    .drain_last_valid     (drain_last_valid),
    .drain_last_engine    (drain_last_engine),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .start_valid          (start_valid),
    .start_entry          (read_entry),
    .start_size           (start_size),
    .start_header         (start_header),
    .start_ready          (start_ready),
    .entry_free_valid     (entry_free_valid),
    .entry_free_entry     (entry_free_entry),
    .granule_free_valid   (granule_free_valid),
    .granule_free_granule (granule_free_granule),
    .event_released       (event_released),
    .out_idle             (out_idle),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_last             (out_last),
    .out_ready            (out_ready)
  );

  assign frames_admitted = {1'b0, entries_used};
  assign frames_in_flight = {1'b0, entries_used - {4'd0, take_pending}};

endmodule
