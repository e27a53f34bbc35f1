// Plaice-TDP decoder pool: four engines, frame handling, top SRAMs, register port, TAP,
// memory BIST and resets. The functional reset of the frame logic and the engines is the
// synchronized core reset held low by a BIST run. A run first blocks the ingress and lets
// the output finish its frame, so that the frames dropped by the run are counted exactly
// and no frame is cut on the output.
module plaice_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic test_mode;
  logic core_reset_n;
  logic host_reset_n;
  logic port_reset_n;
  logic hold_reset_n;
  logic func_reset_n;

  plaice_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // Host reset of the register port, handed over between its two clocks
  plaice_port_reset u_port_reset (
    .host_clk   (host_clk),
    .core_clk   (core_clk),
    .rst_pin_n  (host_rst_n),
    .test_mode  (test_mode),
    .host_rst_n (host_reset_n),
    .core_rst_n (port_reset_n)
  );

  assign func_reset_n = test_mode ? core_rst_n : hold_reset_n;

  // Test access port
  logic        bist_run;
  logic        bist_done;
  logic [17:0] bist_fail;

  plaice_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tap_tms),
    .tdi       (tap_tdi),
    .tdo       (tap_tdo),
    .run       (bist_run),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Frame handling
  logic         ingress_block;
  logic         ingress_block_next;
  logic         output_block;
  logic         out_idle;
  logic         frames_in_valid;
  logic         frames_in_ready;
  logic         frames_out_valid;
  logic         frames_out_ready;

  logic [3:0]   ld_start;
  logic [15:0]  ld_size;
  logic [19:0]  ld_tag;
  logic [3:0]   ld_valid;
  logic [255:0] ld_data;
  logic [3:0]   ld_ready;
  logic [3:0]   dr_valid;
  logic [127:0] dr_data;
  logic [3:0]   dr_last;
  logic [19:0]  dr_tag;
  logic [3:0]   dr_ready;

  logic [3:0]   queue_en;
  logic [3:0]   queue_we;
  logic [35:0]  queue_addr;
  logic [255:0] queue_wdata;
  logic [255:0] queue_rdata;
  logic         seq_en;
  logic         seq_we;
  logic [8:0]   seq_addr;
  logic [15:0]  seq_wdata;
  logic [15:0]  seq_mask;
  logic [15:0]  seq_rdata;
  logic         reorder_en;
  logic         reorder_we;
  logic [8:0]   reorder_addr;
  logic [31:0]  reorder_wdata;
  logic [31:0]  reorder_rdata;

  logic         admit_enable;
  logic [15:0]  timeout;
  logic         event_admitted;
  logic         event_released;
  logic         event_drop_format;
  logic         event_drop_late;
  logic         event_drop_duplicate;
  logic         event_gap;
  logic         event_drop_word;
  logic         decode_valid;
  logic [15:0]  decode_cycles;
  logic [3:0]   engine_busy;
  logic [5:0]   frames_admitted;
  logic         seq_ready;
  logic [5:0]   frames_in_flight;

  // Port registers
  // The ingress grants each word that the pin may take, so a descriptor stays at the pin
  // until it is admitted.
  logic         port_in_valid;
  logic [63:0]  port_in_data;
  logic         port_in_held;
  logic         port_in_taken;
  logic         port_in_allow;
  logic         port_in_allow_after;
  logic         port_out_ready;
  logic         frames_in_held;
  logic [31:0]  frames_out_data;
  logic         frames_out_last;
  logic         frames_out_idle;

  plaice_skid #(
    .WIDTH (64)
  ) u_in_skid (
    .clk         (core_clk),
    .rst_n       (func_reset_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .held        (port_in_held),
    .taken       (port_in_taken),
    .allow       (port_in_allow & ~ingress_block_next),
    .allow_after (port_in_allow_after & ~ingress_block_next),
    .out_valid   (port_in_valid),
    .out_data    (port_in_data),
    .out_ready   (frames_in_ready & ~ingress_block)
  );

  assign frames_in_valid = port_in_valid & ~ingress_block;
  assign frames_in_held = port_in_held & ~ingress_block;

  plaice_skid #(
    .WIDTH (33)
  ) u_out_skid (
    .clk         (core_clk),
    .rst_n       (func_reset_n),
    .in_valid    (frames_out_valid & ~output_block),
    .in_data     ({frames_out_last, frames_out_data}),
    .in_ready    (port_out_ready),
    .held        (),
    .taken       (),
    .allow       (1'b1),
    .allow_after (1'b1),
    .out_valid   (out_valid),
    .out_data    ({out_last, out_data}),
    .out_ready   (out_ready)
  );

  assign frames_out_ready = port_out_ready & ~output_block;
  assign out_idle = frames_out_idle & ~out_valid;

  plaice_frames u_frames (
    .clk                  (core_clk),
    .rst_n                (func_reset_n),
    .scan_en              (scan_en),
    .in_valid             (frames_in_valid),
    .in_data              (port_in_data),
    .in_ready             (frames_in_ready),
    .in_held              (frames_in_held),
    .in_taken             (port_in_taken),
    .in_allow             (port_in_allow),
    .in_allow_after       (port_in_allow_after),
    .out_valid            (frames_out_valid),
    .out_data             (frames_out_data),
    .out_last             (frames_out_last),
    .out_ready            (frames_out_ready),
    .ld_start             (ld_start),
    .ld_size              (ld_size),
    .ld_tag               (ld_tag),
    .ld_valid             (ld_valid),
    .ld_data              (ld_data),
    .ld_ready             (ld_ready),
    .dr_valid             (dr_valid),
    .dr_data              (dr_data),
    .dr_last              (dr_last),
    .dr_tag               (dr_tag),
    .dr_ready             (dr_ready),
    .queue_en             (queue_en),
    .queue_we             (queue_we),
    .queue_addr           (queue_addr),
    .queue_wdata          (queue_wdata),
    .queue_rdata          (queue_rdata),
    .seq_en               (seq_en),
    .seq_we               (seq_we),
    .seq_addr             (seq_addr),
    .seq_wdata            (seq_wdata),
    .seq_mask             (seq_mask),
    .seq_rdata            (seq_rdata),
    .reorder_en           (reorder_en),
    .reorder_we           (reorder_we),
    .reorder_addr         (reorder_addr),
    .reorder_wdata        (reorder_wdata),
    .reorder_rdata        (reorder_rdata),
    .admit_enable         (admit_enable),
    .timeout              (timeout),
    .stop                 (ingress_block),
    .out_idle             (frames_out_idle),
    .event_admitted       (event_admitted),
    .event_released       (event_released),
    .event_drop_format    (event_drop_format),
    .event_drop_late      (event_drop_late),
    .event_drop_duplicate (event_drop_duplicate),
    .event_gap            (event_gap),
    .event_drop_word      (event_drop_word),
    .decode_valid         (decode_valid),
    .decode_cycles        (decode_cycles),
    .engine_busy          (engine_busy),
    .frames_admitted      (frames_admitted),
    .seq_ready            (seq_ready),
    .frames_in_flight     (frames_in_flight)
  );

  // Engines
  logic        engine_bist_start;
  logic [3:0]  engine_bist_done;
  logic [11:0] engine_bist_fail;

  plaice_engine u_engine0 (
    .core_clk   (core_clk),
    .rst_n      (func_reset_n),
    .bist_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .ld_start   (ld_start[0]),
    .ld_size    (ld_size[3:0]),
    .ld_tag     (ld_tag[4:0]),
    .ld_valid   (ld_valid[0]),
    .ld_data    (ld_data[63:0]),
    .ld_ready   (ld_ready[0]),
    .dr_valid   (dr_valid[0]),
    .dr_data    (dr_data[31:0]),
    .dr_last    (dr_last[0]),
    .dr_tag     (dr_tag[4:0]),
    .dr_ready   (dr_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:0]),
    .scan_out   (),
    .bist_start (engine_bist_start),
    .bist_done  (engine_bist_done[0]),
    .bist_fail  (engine_bist_fail[2:0])
  );

  plaice_engine u_engine1 (
    .core_clk   (core_clk),
    .rst_n      (func_reset_n),
    .bist_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .ld_start   (ld_start[1]),
    .ld_size    (ld_size[7:4]),
    .ld_tag     (ld_tag[9:5]),
    .ld_valid   (ld_valid[1]),
    .ld_data    (ld_data[127:64]),
    .ld_ready   (ld_ready[1]),
    .dr_valid   (dr_valid[1]),
    .dr_data    (dr_data[63:32]),
    .dr_last    (dr_last[1]),
    .dr_tag     (dr_tag[9:5]),
    .dr_ready   (dr_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:6]),
    .scan_out   (),
    .bist_start (engine_bist_start),
    .bist_done  (engine_bist_done[1]),
    .bist_fail  (engine_bist_fail[5:3])
  );

  plaice_engine u_engine2 (
    .core_clk   (core_clk),
    .rst_n      (func_reset_n),
    .bist_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .ld_start   (ld_start[2]),
    .ld_size    (ld_size[11:8]),
    .ld_tag     (ld_tag[14:10]),
    .ld_valid   (ld_valid[2]),
    .ld_data    (ld_data[191:128]),
    .ld_ready   (ld_ready[2]),
    .dr_valid   (dr_valid[2]),
    .dr_data    (dr_data[95:64]),
    .dr_last    (dr_last[2]),
    .dr_tag     (dr_tag[14:10]),
    .dr_ready   (dr_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:12]),
    .scan_out   (),
    .bist_start (engine_bist_start),
    .bist_done  (engine_bist_done[2]),
    .bist_fail  (engine_bist_fail[8:6])
  );

  plaice_engine u_engine3 (
    .core_clk   (core_clk),
    .rst_n      (func_reset_n),
    .bist_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .ld_start   (ld_start[3]),
    .ld_size    (ld_size[15:12]),
    .ld_tag     (ld_tag[19:15]),
    .ld_valid   (ld_valid[3]),
    .ld_data    (ld_data[255:192]),
    .ld_ready   (ld_ready[3]),
    .dr_valid   (dr_valid[3]),
    .dr_data    (dr_data[127:96]),
    .dr_last    (dr_last[3]),
    .dr_tag     (dr_tag[19:15]),
    .dr_ready   (dr_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:18]),
    .scan_out   (),
    .bist_start (engine_bist_start),
    .bist_done  (engine_bist_done[3]),
    .bist_fail  (engine_bist_fail[11:9])
  );

  // Top SRAMs and their BIST
  logic [3:0]   queue_bist_en;
  logic [3:0]   queue_bist_men;
  logic [3:0]   queue_bist_we;
  logic [35:0]  queue_bist_addr;
  logic [255:0] queue_bist_wdata;
  logic         seq_bist_en;
  logic         seq_bist_men;
  logic         seq_bist_we;
  logic [8:0]   seq_bist_addr;
  logic [15:0]  seq_bist_wdata;
  logic         reorder_bist_en;
  logic         reorder_bist_men;
  logic         reorder_bist_we;
  logic [8:0]   reorder_bist_addr;
  logic [31:0]  reorder_bist_wdata;
  logic         drop_bist_valid;
  logic [5:0]   drop_bist_count;

  plaice_top_bist u_bist (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .run                (bist_run),
    .frames_in_flight   (frames_in_flight),
    .out_idle           (out_idle),
    .ingress_block      (ingress_block),
    .ingress_block_next (ingress_block_next),
    .output_block       (output_block),
    .func_reset_n       (hold_reset_n),
    .drop_valid         (drop_bist_valid),
    .drop_count         (drop_bist_count),
    .done               (bist_done),
    .fail               (bist_fail),
    .engine_start       (engine_bist_start),
    .engine_done        (engine_bist_done),
    .engine_fail        (engine_bist_fail),
    .queue_bist_en      (queue_bist_en),
    .queue_bist_men     (queue_bist_men),
    .queue_bist_we      (queue_bist_we),
    .queue_bist_addr    (queue_bist_addr),
    .queue_bist_wdata   (queue_bist_wdata),
    .queue_rdata        (queue_rdata),
    .seq_bist_en        (seq_bist_en),
    .seq_bist_men       (seq_bist_men),
    .seq_bist_we        (seq_bist_we),
    .seq_bist_addr      (seq_bist_addr),
    .seq_bist_wdata     (seq_bist_wdata),
    .seq_rdata          (seq_rdata),
    .reorder_bist_en    (reorder_bist_en),
    .reorder_bist_men   (reorder_bist_men),
    .reorder_bist_we    (reorder_bist_we),
    .reorder_bist_addr  (reorder_bist_addr),
    .reorder_bist_wdata (reorder_bist_wdata),
    .reorder_rdata      (reorder_rdata)
  );

  plaice_sram_512x64 u_queue0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (queue_en[0]),
    .we         (queue_we[0]),
    .addr       (queue_addr[8:0]),
    .wdata      (queue_wdata[63:0]),
    .rdata      (queue_rdata[63:0]),
    .bist_en    (queue_bist_en[0]),
    .bist_men   (queue_bist_men[0]),
    .bist_we    (queue_bist_we[0]),
    .bist_addr  (queue_bist_addr[8:0]),
    .bist_wdata (queue_bist_wdata[63:0])
  );

  plaice_sram_512x64 u_queue1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (queue_en[1]),
    .we         (queue_we[1]),
    .addr       (queue_addr[17:9]),
    .wdata      (queue_wdata[127:64]),
    .rdata      (queue_rdata[127:64]),
    .bist_en    (queue_bist_en[1]),
    .bist_men   (queue_bist_men[1]),
    .bist_we    (queue_bist_we[1]),
    .bist_addr  (queue_bist_addr[17:9]),
    .bist_wdata (queue_bist_wdata[127:64])
  );

  plaice_sram_512x64 u_queue2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (queue_en[2]),
    .we         (queue_we[2]),
    .addr       (queue_addr[26:18]),
    .wdata      (queue_wdata[191:128]),
    .rdata      (queue_rdata[191:128]),
    .bist_en    (queue_bist_en[2]),
    .bist_men   (queue_bist_men[2]),
    .bist_we    (queue_bist_we[2]),
    .bist_addr  (queue_bist_addr[26:18]),
    .bist_wdata (queue_bist_wdata[191:128])
  );

  plaice_sram_512x64 u_queue3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (queue_en[3]),
    .we         (queue_we[3]),
    .addr       (queue_addr[35:27]),
    .wdata      (queue_wdata[255:192]),
    .rdata      (queue_rdata[255:192]),
    .bist_en    (queue_bist_en[3]),
    .bist_men   (queue_bist_men[3]),
    .bist_we    (queue_bist_we[3]),
    .bist_addr  (queue_bist_addr[35:27]),
    .bist_wdata (queue_bist_wdata[255:192])
  );

  plaice_sram_512x16 u_sequence (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (seq_en),
    .we         (seq_we),
    .addr       (seq_addr),
    .wdata      (seq_wdata),
    .mask       (seq_mask),
    .rdata      (seq_rdata),
    .bist_en    (seq_bist_en),
    .bist_men   (seq_bist_men),
    .bist_we    (seq_bist_we),
    .bist_addr  (seq_bist_addr),
    .bist_wdata (seq_bist_wdata)
  );

  plaice_sram_512x32 u_reorder (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .en         (reorder_en),
    .we         (reorder_we),
    .addr       (reorder_addr),
    .wdata      (reorder_wdata),
    .rdata      (reorder_rdata),
    .bist_en    (reorder_bist_en),
    .bist_men   (reorder_bist_men),
    .bist_we    (reorder_bist_we),
    .bist_addr  (reorder_bist_addr),
    .bist_wdata (reorder_bist_wdata)
  );

  // Register port
  logic        req_level;
  logic        held_we;
  logic [5:0]  held_word;
  logic [15:0] held_wdata;
  logic        ack_level;
  logic        port_ready;
  logic [31:0] core_rdata;

  plaice_regs_host u_regs_host (
    .clk        (host_clk),
    .rst_n      (host_reset_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_word   (reg_addr[7:2]),
    .reg_wdata  (reg_wdata[15:0]),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_word  (held_word),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .core_ready (port_ready),
    .core_rdata (core_rdata)
  );

  plaice_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .port_rst_n           (port_reset_n),
    .scan_en              (scan_en),
    .func_active          (hold_reset_n),
    .req_level            (req_level),
    .held_we              (held_we),
    .held_word            (held_word),
    .held_wdata           (held_wdata),
    .ack_level            (ack_level),
    .ready                (port_ready),
    .rdata                (core_rdata),
    .admit_enable         (admit_enable),
    .timeout              (timeout),
    .event_admitted       (event_admitted),
    .event_released       (event_released),
    .event_drop_format    (event_drop_format),
    .event_drop_late      (event_drop_late),
    .event_drop_duplicate (event_drop_duplicate),
    .event_gap            (event_gap),
    .event_drop_word      (event_drop_word),
    .decode_valid         (decode_valid),
    .decode_cycles        (decode_cycles),
    .engine_busy          (engine_busy),
    .frames_admitted      (frames_admitted),
    .seq_ready            (seq_ready),
    .drop_bist_valid      (drop_bist_valid),
    .drop_bist_count      (drop_bist_count)
  );

endmodule
