Release 1.2: where the power goes
=================================

Release 1.2 draws 275.6 mW at the workload: 58.89 mW in each engine and
40.0 mW in the top's own cells and SRAMs. This record breaks that figure
down before any change for release 2.0, so that each change can be chosen
by what it saves. Everything below comes from the sign-off runs of
release 1.2's clean build (``runs/release_1_2.rst``, commit ``d6a0e70``):
their own instance power (OpenSTA at the typical corner, 1.20 V and 25 C),
the workload activity that sign-off simulated on the final netlists over
532,939 ns (61,286 core cycles), the routed databases and the slow-corner
parasitics. The tables were written by ``make power-breakdown
POWER_RUN=<that build>/build/signoff POWER_LABEL=1_2`` at commit
``a1a370b``, and the SRAM counts by ``scripts/macro_access.py`` on the
RTL of tag ``v1.2``. At both levels the groups add up to sign-off's
``power_mw`` to the last digit that it prints.

By group
--------

The clock network is every buffer and inverter on a clock tree and every
clock gate, with the switching power of the nets they drive.

=====================  ============  ============  ==================
group                  engine, mW    top's own, mW pool, mW
=====================  ============  ============  ==================
clock network          15.78 (27%)   19.55         82.68 (30%)
registers              16.84 (29%)   14.68         82.05 (30%)
combinational logic    12.99 (22%)   2.01          53.98 (20%)
SRAMs                  13.23 (22%)   3.75          56.65 (21%)
fill, decap, spares    0.04          0.05          0.22
total                  58.89         40.03         275.58
=====================  ============  ============  ==================

Internal power is 73% of the total, switching 26% and leakage 0.1%. Clock
network and registers together are 165 mW, or 60% of the pool, and almost
all of it is the clock's own toggling: a flop of the engine spends 4.2 uW
at the workload whatever its data does.

By unit
-------

Clock buffers are shared out over the units by the sinks below them.
Combinational cells that synthesis left without a hierarchical name are
shared out over the loads on their outputs (an estimate).

======================================  ==========  ========  =====  ======
engine unit                             registers   logic     clock  total
======================================  ==========  ========  =====  ======
``u_decoder`` (its own registers)       8.04        8.78      7.61   24.44
``u_llr`` (with the LLR SRAM, 7.26)     0.47        0.06      0.45   8.23
``u_decoder.u_extrinsic``               2.38        3.04      2.15   7.57
``u_even``, ``u_odd`` (with SRAMs)      0.46        0.44      0.79   7.64
``u_decoder.u_alpha_buffer``            1.84        0.13      0.98   2.95
``u_decoder.u_input_buffer``            0.94        0.18      0.60   1.72
``u_decoder.u_control``                 0.62        0.04      0.62   1.27
``u_drain``, ``u_load``                 0.79        0.02      0.97   1.77
``u_bist`` (three March sequencers)     0.45        0.08      0.54   1.07
======================================  ==========  ========  =====  ======

======================================  ==========  ========  =====  ======
top unit                                registers   logic     clock  total
======================================  ==========  ========  =====  ======
``u_frames.u_scheduler``                4.65        0.26      5.22   10.12
``u_frames.u_frame_table``              2.04        0.00      2.99   5.03
``u_regs``                              1.66        0.00      1.78   3.44
``u_frames.u_reorder``                  1.40        0.02      1.75   3.16
``u_queue0`` to ``u_queue3`` (with      1.12        1.38      2.07   7.96
SRAMs, 3.39)
``u_in_skid``                           0.86        0.22      0.69   1.78
``u_frames.u_reassembly``               0.79        0.02      0.95   1.75
``u_bist`` (six March sequencers)       1.04        0.00      1.19   2.24
4 x ``plaice_engine`` (their own runs)  -           -         0.79   236.34
======================================  ==========  ========  =====  ======

Clock trees
-----------

Every clock buffer of release 1.2 is an ``sg13g2_buf_16``, with its
17 fF input, and the trees place one every 100 um. In the engine a
register is 11 or 12 buffers from the pin. At the top the trunk reaches
the engines' pins through 14 or 15 buffers at 2.03 to 2.13 ns, and the
top's own registers are padded to the engines' flops' arrival, so their
paths hold up to 28 buffers.

=========================  ==============  ===============  ===========  ============  ===========
tree                       buffers         sinks            clock wire   latency, ns   power, mW
=========================  ==============  ===============  ===========  ============  ===========
engine, all trees          1,525 (1,450    3,966 flops,     183.0 mm     0.78 to 1.83  15.78
                           of them buf_16) 33 gates
engine, ungated register   11 or 12 on     1,723            1,282 um a   1.73 to 2.02  about 10
tree (flow's figures)      each path                        sink         (flow)
top, own tree              773             2,998 flops,     103.5 mm     2.60 to 3.90  18.09
                                           28 gates
top, trunk to the engines  29              4 engine pins    7.5 mm       2.03 to 2.13  0.79
top, host_clk and tck      85              -                -            -             0.67
=========================  ==============  ===============  ===========  ============  ===========

Gated flops and holding banks
-----------------------------

In the engine 2,356 of 3,966 flops (59%) lie behind the window buffers' and
recursions' 33 clock gates and draw 5.88 of the 16.84 mW. At the top only
the frame table's entries are gated: 1,092 of 4,215 flops (26%), which draw
nearly nothing, while the other 3,123 draw 14.68 mW.

A bank is a register of 8 bits or more. It holds when its value does not
change on most clock edges (Q transitions per second against the clock's
edges). Ungated banks that hold on at least 80% of edges:

==========  =====  =====  ==========================================================
level       banks  flops  their power, and the largest
==========  =====  =====  ==========================================================
engine      24     334    1.64 mW: ``u_load.llr_wdata`` (64 bits, holds 0.990),
                          ``u_drain.dr_data`` (32, 0.998), ``u_drain.assembly`` (24)
top         72     2,256  10.01 mW, 68% of its register power: ``u_regs.count``
                          (256 bits, 1.000), ``u_frames.u_scheduler.ld_data`` (256,
                          0.991), ``u_frames.u_scheduler.count_q`` (128, 0.939); by
                          unit the scheduler 3.21, ``u_regs`` 1.64, frame table 1.29,
                          reorder 0.97 mW
==========  =====  =====  ==========================================================

The engine's datapath banks (branch metrics, the extrinsic pipeline,
``window_alpha``, the stream counters) load on nearly every cycle in which
the engine decodes, which is 92.3% of the workload (``u_decoder.busy``).

SRAM accesses
-------------

The wrappers drive A_REN as the inverse of A_WEN, so every cycle with A_MEN
high is a real read or write. ``scripts/macro_access.py`` counts them in
the workload run on the RTL (the final netlists are proved equal to it)
and prices them at the Liberty's internal energy of each clock edge under
its ``when`` condition: 68.9 pJ a read and 80.0 pJ a write for the
512x64, 19.6 and 23.5 pJ for the 512x16 macros. Every read is taken by its
consumer: the count of reads that nothing uses is zero for all 26 ports.

=====================  =======  ======  ===========  ==============
SRAM, each             reads    writes  priced, mW   sign-off, mW
=====================  =======  ======  ===========  ==============
LLR buffer             54,912   1,728   7.40         7.26
extrinsic bank         53,208   27,648  3.27         2.98
queue bank             1,728    1,728   0.56         } 3.75 for the
reorder buffer         864      864     0.20         } top's six
sequence table         1,932    532     0.16         }
=====================  =======  ======  ===========  ==============

Priced this way an engine's SRAMs draw 13.93 mW, where sign-off reports
13.23, and the top's six 2.61 mW, where sign-off reports 3.75. Sign-off
weights each ``when`` condition by the product of the pins' duties, so
its figure sits 0.7 mW low in the engine and 1.1 mW high at the top. No
enable is high on a cycle whose access goes unused, so the SRAM enables
offer no saving.

Idle toggling
-------------

The activity holds one average rate a pin over the whole run, so it cannot
say in which cycles a register toggled. The engine is busy 92.3% of the
workload, and the branch metric registers, ungated, take their clock in
every idle cycle. That is at most 7.7% of their 1.04 to 1.18 mW each.
Gating the datapath while idle is therefore not taken up.

Candidates, largest first
-------------------------

========================================  ==============================  ====================
change                                    reason from the tables above    expected saving
========================================  ==============================  ====================
engine clock tree: buf_8 every 200 um     buf_16 at every level, 11 or    about 40% of 15.8 mW
                                          12 stages, 183 mm of wire       an engine: 25 mW
register clock gating at the top          2,256 holding flops, 10 mW,     8 to 9 mW of
                                          and their leaf buffers          registers, 4 of tree
top clock tree: buf_8 every 200 um,       773 buf_16, 28 levels of        about 40% of the
fewer padding stages                      padding                         rest: 4 mW
register clock gating in the engine       334 holding flops, 1.6 mW       0.7 mW an engine:
                                                                          3 mW
sizing on paths with slack                small after the above           under 1 mW
SRAM enables                              every access is used            none
data gating while idle                    7.7% idle                       under 1 mW, not taken
========================================  ==============================  ====================

The goal is 248.0 mW for the pool and 53.0 mW for an engine. An engine
must shed 5.9 mW, and its SRAMs, whose accesses are all used, cannot give
any of it, so it has to come from the other 45 mW (13%), which the tree
alone is expected to give. The pool must shed 27.6 mW, and the table above
adds up to about 45 mW, so the goal is in reach with the first two rows
alone, which come from the layout and the top's RTL.
