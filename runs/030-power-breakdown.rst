030 Power breakdown of release 1.4
==================================

This run splits the power of the sign-off run of release 1.4 (run 029) by
unit, class and cell role, at 1.0 GHz and at the 1.2 GHz grade, as the first
step of a power recovery. No design file changed. The new script
`flow/power_breakdown.py` reads what the power check left in its folder
(`power/instances.tsv`, the groups in `power/clocks.log`,
`activity/activity.tcl` and `report.json`), the routed DEF and the kit's LEF
views, and prints plain-text tables. Every power figure comes from
`instances.tsv`. The script computes no power and runs no timer. It ran on
the build of run 029, on one thread, in about 8 s for each grade:

.. code-block:: text

   python3 flow/power_breakdown.py build/signoff/lambarene_ecp build/flow/final.def
   python3 flow/power_breakdown.py build/signoff/lambarene_ecp_g12 build/flow/final.def

The script ends with `FAIL` and exit code 1, and prints no table, on a missing
file, column or figure, on a line that it can't read, on a row whose parts do
not add up to its total, on an activity file that ends before its closing
loop, on a DEF whose instances differ from those of the report, and on a pin
that a table needs and the activity file does not hold. Given a copy of the
1.0 GHz folder whose `instances.tsv` was cut at 6,000,000 bytes, it wrote
nothing to its standard output and ended with:

.. code-block:: text

   power-breakdown: FAIL /tmp/power_bad/power/instances.tsv:114409: 4 fields where the header has 6

The same file cut at a line end failed on the DEF (80,784 instances only in
the DEF), and a dropped column, an activity file cut to 200,000 lines, a
missing `clocks.log` and a figure taken out of `report.json` each failed with
their own message. These were run by hand. No make target runs them.

Every SRAM figure in this record is an estimate on the abstract view,
because the kit's SRAM views are typical only and the 3 mW and 1 mW that the
check adds are the specification's planning figures.

Classes
-------

The check sorts the instances in a timer session of its own with the
functional constraints and propagated clocks (`power/clocks.tcl` in its
folder). Every register that the timer lists is sequential. An instance with
an output pin that carries a clock is then counted as clock network, which
takes in the clock gates. Macros go by their LEF class, and everything else
is combinational, hold buffers, spare gates, ties and fillers included. The
script sorts by name and cell: `clkbuf_*`, `*_feeder_*`, top-level
`*_buffer` and the ICG cells are clock network, flops by their cell are
sequential, and the SRAMs are macros. Both ways put every one of the 180,783
instances in the same class, so the totals are the check's own. The ten
SRAMs are among the timer's registers too, and count as macros. The check's
macro figure adds `power.macro_mw` of the limits (3 mW for each bank, 1 mW
for each line buffer) to the SRAMs' Liberty power.

.. table:: Power by class at TT on the workload (mW), by name and in `report.json`

   ==================  =======  ======  ======  ======
   Class               1.0 GHz  check   Grade   check
   ==================  =======  ======  ======  ======
   Clock network       7.431    7.431   8.889   8.889
   Sequential          8.668    8.668   10.383  10.383
   Combinational       6.594    6.594   7.889   7.889
   Standard cells      22.693   22.693  27.162  27.162
   SRAM Liberty power  28.612           34.050
   Fixed macro_mw      26.000           26.000
   Macros              54.612   54.612  60.050  60.050
   Total               77.306   77.306  87.213  87.213
   ==================  =======  ======  ======  ======

Units
-----

Synthesis flattened the logic between registers, so only registers, clock
gates, ties and the SRAMs keep a hierarchy in their names. A cell without one
(synthesis cells, repair, port and hold buffers) is counted in the unit of
the cells that its output drives, by majority, in sweeps that start from the
named cells, and a cell that drives none in the unit of its drivers. Clock
tree cells, spares and physical cells stay in `top`, whose clock column holds
the whole tree except the gates. Every cell found a unit. The rows of the
banks and line buffers therefore hold the buffer trees in front of the SRAM
pins. A one-off query on the same data put 0.88 mW of the banks' 0.99 mW and
0.58 mW of the line buffers' 0.61 mW on the trees to `wd_in`.

.. table:: Power by unit and class (mW), 1.0 GHz, and the unit's total at the grade

   =============================  ======  =====  =====  =====  ======  ======  ======
   Unit                           Cells   Clock  Seq.   Comb.  SRAM    Total   Grade
   =============================  ======  =====  =====  =====  ======  ======  ======
   `g_bank[*].u_stat_bank`        1252    0.000  0.000  0.993  22.838  23.831  28.368
   top                            126038  7.249  0.076  0.018  0.000   7.343   8.784
   `g_line[*].u_line_buffer`      625     0.000  0.000  0.612  5.774   6.386   7.606
   `g_lane[*].u_correction_lane`  5870    0.075  1.953  1.373  0.000   3.401   4.074
   `g_update[*].u_stat_update`    4042    0.039  1.451  0.844  0.000   2.334   2.796
   `u_bank_scheduler`             4389    0.004  0.831  0.727  0.000   1.562   1.871
   `u_core_config`                2623    0.000  1.340  0.012  0.000   1.352   1.620
   `u_window_builder`             729     0.003  0.571  0.281  0.000   0.854   1.024
   `u_event_resolver`             3334    0.003  0.450  0.395  0.000   0.849   1.016
   `u_overlap_store`              14469   0.016  0.158  0.554  0.000   0.727   0.864
   `u_stage_control`              1075    0.000  0.604  0.063  0.000   0.666   0.799
   `u_update_buffer`              2093    0.012  0.371  0.182  0.000   0.565   0.676
   `u_pixel_input`                587     0.000  0.215  0.089  0.000   0.304   0.365
   `u_halo_port`                  636     0.001  0.110  0.177  0.000   0.287   0.344
   `u_overlap_update`             3887    0.008  0.068  0.161  0.000   0.237   0.282
   `u_line_scheduler`             456     0.002  0.186  0.035  0.000   0.224   0.268
   `u_event_packer`               5599    0.008  0.152  0.033  0.000   0.193   0.230
   `u_count_stream`               405     0.000  0.100  0.040  0.000   0.140   0.167
   `u_apb_regfile`                2664    0.011  0.029  0.006  0.000   0.046   0.054
   `u_core_reset_sync`            5       0.000  0.003  0.000  0.000   0.003   0.003
   `u_apb_reset_sync`             5       0.000  0.001  0.000  0.000   0.001   0.001
   all                            180783  7.431  8.668  6.594  28.612  51.306  61.213
   =============================  ======  =====  =====  =====  ======  ======  ======

SRAMs
-----

The view charges 1.345 pJ at each transition of `clk`, with no condition on
`ce_in`, so every macro draws 2.69 pJ of internal energy in every cycle,
accessed or not, and 0.129 mW of leakage. Release 1.4 gates no SRAM clock,
and the activity has `clk` toggling on every edge at all ten SRAM pins. The
energy per access is the energy per edge over the share of cycles with
`ce_in` high. Reads are the cycles with `ce_in` high and `we_in` low, since
both schedulers raise `we_in` only with `ce_in`.

.. table:: SRAMs (estimates on the abstract view): Liberty power and energy per edge at both grades, energy per access at 1.0 GHz, and the shares of the workload's cycles

   ===========  =====  =======  ========  =============  =========  =======  ======  =======
   SRAM         mW     pJ/edge  Grade mW  Grade pJ/edge  pJ/access  ce_in %  Read %  Write %
   ===========  =====  =======  ========  =============  =========  =======  ======  =======
   `g_bank[0]`  2.861  2.861    3.404     2.839          15.36      18.6     11.6    7.0
   `g_bank[1]`  2.857  2.857    3.400     2.836          15.34      18.6     11.6    7.0
   `g_bank[2]`  2.860  2.861    3.404     2.839          15.36      18.6     11.6    7.0
   `g_bank[3]`  2.865  2.865    3.409     2.843          15.38      18.6     11.6    7.0
   `g_bank[4]`  2.848  2.848    3.389     2.827          15.29      18.6     11.6    7.0
   `g_bank[5]`  2.844  2.844    3.385     2.823          15.27      18.6     11.6    7.0
   `g_bank[6]`  2.850  2.850    3.391     2.828          15.30      18.6     11.6    7.0
   `g_bank[7]`  2.853  2.853    3.395     2.832          15.32      18.6     11.6    7.0
   `g_line[0]`  2.866  2.866    3.410     2.844          4.11       69.8     46.4    23.4
   `g_line[1]`  2.909  2.909    3.462     2.887          4.17       69.7     46.4    23.3
   ===========  =====  =======  ========  =============  =========  =======  ======  =======

The shares agree with the bank plan in the specification's Structure
section. A bank takes 48 accesses for each own row that it holds (16
correction reads, 16 update reads and 16 write-backs), 768 in a frame of
4,160 beats, which is 18.5% of the beats. The workload has a beat on 94.2% of
its cycles, so that is 17.4% of the cycles, and the clearing sweep after
reset adds 256 cycles and the reset before it about 16, 1.2% together, for
18.6% against 18.6% measured. A line buffer takes a read on each even beat
of frame rows 2 to 129 and a write on every second odd beat of frame rows 0
to 128, 0.74 of the beats and 69.7% of the cycles, against 69.8% and 69.7%
measured. Neither the plan nor the
measurement is wrong. The power does not follow the accesses, because the
view draws its energy on every edge. With each SRAM clocked only on its
accessed cycles, the views would take about 9.4 mW at 1.0 GHz and 11.1 mW at
the grade, against 28.6 and 34.1 mW (internal power scaled by the share of
accessed cycles, switching and leakage kept). That figure is an estimate on
the view, whose energy per edge a compiled SRAM with its enable low does not
draw.

Clock network, hold buffers and spares
--------------------------------------

Hold buffers are sorted as `checks/hold_buffers.tcl` sorts them, by the first
pin that each one serves through further hold buffers: an SRAM pin, a scan
flop's `SI`, or any other pin. The counts (1,205, 296 and 2,640) are those of
the clock report on the final layout of run 029. Tree buffers, feeders and
leaf buffers are split by the source of their clock, found through buffers
and inverters up to a clock gate or a port.

.. table:: Cells by role, with their power (mW)

   ======================================  ======  ==========  ========
   Role                                    Cells   1.0 GHz mW  Grade mW
   ======================================  ======  ==========  ========
   clock gate, from the clk port           138     0.171       0.205
   clock gate, from the pclk port          128     0.011       0.013
   feeder, from the clk port               82      0.948       1.136
   hold buffer, functional                 2640    0.390       0.468
   hold buffer, scan                       1205    0.024       0.029
   hold buffer, sram                       296     0.149       0.179
   leaf or SRAM buffer, from the clk port  35      0.473       0.567
   spare                                   966     0.077       0.092
   tree buffer, behind a clock gate        1554    3.338       3.984
   tree buffer, from the clk port          182     2.398       2.874
   tree buffer, from the pclk port         34      0.093       0.111
   logic                                   50389   43.234      51.556
   physical                                123134  0.000       0.000
   ======================================  ======  ==========  ========

The free `clk` tree (299 buffers, 3.82 mW at 1.0 GHz) feeds 2,379 flops
(60 of them spares), 138 clock gates and all ten SRAMs. Behind the gates,
1,554 tree buffers take 3.34 mW, and 2.34 mW of that is under the lanes'
stage gates, which are open on 94.2% and 92.7% of the cycles. The 838
buffers under the overlap store's word gates take only 0.18 mW, since those
gates are open on 1.3% of the cycles.

.. table:: Clock sources above 0.1 mW: gates, the share of cycles on which their outputs run, and the buffers and flops behind them (mW)

   ================================================  =====  ====  =======  =========  =====  =======  ==========  ===========
   Source                                            Gates  On %  Buffers  Buffer mW  Flops  Flop mW  Grade buf.  Grade flops
   ================================================  =====  ====  =======  =========  =====  =======  ==========  ===========
   `clk` port                                                     299      3.818      2379   3.120    4.577       3.740
   `g_lane[*].u_correction_lane.g_stage_gate[*]`     32     94.2  110      1.243      1100   1.953    1.490       2.341
   `g_update[*].u_stat_update.g_stage_gate[*]`       16     92.7  100      1.093      904    1.436    1.310       1.722
   `u_window_builder.u_window_gate`                  1      94.2  10       0.137      252    0.548    0.164       0.657
   `u_event_resolver.u_entry_gate`                   1      94.2  8        0.107      191    0.323    0.128       0.387
   `u_bank_scheduler.u_update_gate`                  1      46.4  14       0.099      256    0.215    0.118       0.258
   `u_overlap_store.g_row[*].g_word[*].u_word_gate`  32     1.3   838      0.181      6096   0.121    0.207       0.141
   `u_bank_scheduler.u_correction_gate`              1      47.1  13       0.082      192    0.194    0.098       0.233
   `u_line_scheduler.u_upper_gate`                   1      46.4  9        0.061      208    0.181    0.073       0.217
   `u_update_buffer.g_count_delay[*]`                3      46.4  22       0.106      192    0.113    0.126       0.135
   `u_update_buffer.u_low_gate`                      1      46.4  10       0.070      128    0.107    0.084       0.128
   `u_update_buffer.u_high_gate`                     1      46.4  10       0.068      128    0.108    0.081       0.129
   `pclk` port                                                    34       0.093      92     0.023    0.111       0.028
   ================================================  =====  ====  =======  =========  =====  =======  ==========  ===========

Register groups
---------------

Flops are grouped by their RTL register name, with every index replaced by
`[*]` and the bit index dropped, and groups of 64 flops or more are listed.
The power is that of the flops. The leaf figure is the power of the clock
buffer that drives each flop's `CLK`, shared equally among that buffer's
loads. Q/edge is the toggle rate of a flop's output over the clock rate,
which is the share of edges on which the bit changes. A load that leaves a
bit as it was is not seen, so for the register this is a lower bound on how
often it loads, and one minus it an upper bound on what a clock gate could
save. A group is gated when the `CLK` pin of each of its flops reaches the
tree through an ICG.

.. table:: Register groups of 64 flops or more (mW)

   =============================================================  =====  =====  =======  ========  ==========  ===========  ==========  ========  =====
   Register                                                       Flops  mW     Leaf mW  Grade mW  Grade leaf  Mean Q/edge  Max Q/edge  Clk on %  Gated
   =============================================================  =====  =====  =======  ========  ==========  ===========  ==========  ========  =====
   `u_core_config.work_gains`                                     1024   1.248  0.536    1.496     0.642       0.0000       0.0000      100.0     none
   `u_window_builder.window`                                      252    0.548  0.114    0.657     0.137       0.3871       0.4643      94.2      all
   `u_bank_scheduler.pending_data`                                256    0.368  0.157    0.441     0.189       0.1129       0.2463      100.0     none
   `u_bank_scheduler.update_data`                                 256    0.215  0.067    0.258     0.081       0.0858       0.1953      46.4      all
   `g_update[*].u_stat_update.out_statistics`                     128    0.196  0.135    0.235     0.162       0.2234       0.4954      92.7      all
   `u_bank_scheduler.correction_data`                             192    0.194  0.055    0.233     0.066       0.1157       0.1990      47.1      all
   `g_lane[*].u_correction_lane.window_pixel`                     104    0.193  0.106    0.232     0.127       0.3408       0.4892      94.2      all
   `g_lane[*].u_correction_lane.staged_pixel`                     104    0.186  0.096    0.223     0.116       0.3408       0.4892      94.2      all
   `g_lane[*].u_correction_lane.product_high`                     88     0.171  0.059    0.205     0.070       0.3595       0.4698      94.2      all
   `g_lane[*].u_correction_lane.difference`                       72     0.167  0.050    0.200     0.060       0.3771       0.4716      94.2      all
   `g_lane[*].u_correction_lane.product_low`                      88     0.161  0.055    0.193     0.066       0.3332       0.3787      94.2      all
   `u_event_resolver.columns`                                     105    0.159  0.048    0.190     0.058       0.1066       0.2588      94.2      all
   `u_stage_control.stage_index`                                  75     0.145  0.051    0.174     0.062       0.3649       0.9416      100.0     none
   `g_update[*].u_stat_update.offset_difference`                  72     0.140  0.045    0.168     0.054       0.3712       0.4644      92.7      all
   `u_stage_control.stage_row`                                    119    0.140  0.091    0.168     0.109       0.0071       0.0294      100.0     none
   `u_stage_control.stage_abort_resume`                           110    0.138  0.055    0.166     0.066       0.0000       0.0000      100.0     none
   `u_event_resolver.residual`                                    65     0.134  0.028    0.161     0.034       0.4018       0.4573      94.2      all
   `u_overlap_store.g_row[*].g_word[*].g_other.statistics`        5760   0.114  0.105    0.133     0.121       0.0001       0.0002      1.3       all
   `u_update_buffer.gathered_high`                                128    0.108  0.043    0.129     0.052       0.1130       0.2446      46.4      all
   `u_update_buffer.gathered_low`                                 128    0.107  0.044    0.128     0.053       0.1127       0.2432      46.4      all
   `g_update[*].u_stat_update.variance_step`                      64     0.094  0.045    0.113     0.054       0.1728       0.3774      92.7      all
   `u_line_scheduler.middle_upper`                                104    0.091  0.025    0.109     0.029       0.1669       0.2412      46.4      all
   `u_line_scheduler.top_upper`                                   104    0.090  0.025    0.108     0.029       0.1668       0.2413      46.4      all
   `u_update_buffer.counts_15`                                    64     0.038  0.029    0.045     0.035       0.0015       0.0138      46.4      all
   `u_update_buffer.counts_13`                                    64     0.038  0.024    0.045     0.028       0.0015       0.0138      46.4      all
   `u_update_buffer.counts_11`                                    64     0.038  0.021    0.045     0.025       0.0015       0.0138      46.4      all
   `u_update_buffer.word_zero`                                    224    0.024  0.005    0.029     0.005       0.0064       0.0172      2.9       all
   `u_window_builder.column_zero_window`                          84     0.023  0.002    0.027     0.002       0.0116       0.0149      2.9       all
   `u_overlap_store.update_statistics`                            192    0.019  0.003    0.023     0.003       0.0018       0.0040      0.7       all
   `u_overlap_store.correction_statistics`                        192    0.015  0.002    0.018     0.002       0.0018       0.0040      0.7       all
   `u_event_resolver.event_word`                                  192    0.015  0.005    0.017     0.006       0.0036       0.0262      5.0       all
   `u_event_packer.offer_word`                                    192    0.014  0.005    0.017     0.006       0.0036       0.0262      5.0       all
   `u_event_packer.g_entry[*].stored`                             960    0.009  0.006    0.010     0.006       0.0008       0.0029      0.3       all
   `u_apb_regfile.g_gain[*].gain`                                 1024   0.007  0.019    0.008     0.019       0.0000       0.0001      0.0       all
   `u_overlap_update.g_lane[*].u_overlap_lane.out_statistics`     96     0.007  0.002    0.008     0.002       0.0048       0.0088      1.5       all
   `u_overlap_store.g_row[*].g_word[*].g_first.upper`             336    0.007  0.006    0.008     0.007       0.0001       0.0002      1.3       all
   `u_event_packer.evt_tdata`                                     64     0.006  0.003    0.007     0.003       0.0108       0.0263      5.2       all
   `u_overlap_update.g_lane[*].u_overlap_lane.offset_difference`  72     0.003  0.001    0.003     0.001       0.0060       0.0079      1.5       all
   `u_update_buffer.word_zero_counts`                             64     0.003  0.002    0.003     0.002       0.0001       0.0014      2.9       all
   `u_overlap_update.gathered_low`                                96     0.002  0.001    0.002     0.001       0.0024       0.0050      0.7       all
   `u_overlap_update.g_lane[*].u_overlap_lane.variance_step`      64     0.002  0.001    0.002     0.001       0.0023       0.0058      1.5       all
   `u_event_packer.g_entry[*].stored_partial`                     90     0.001  0.001    0.002     0.001       0.0002       0.0007      0.3       all
   =============================================================  =====  =====  =======  ========  ==========  ===========  ==========  ========  =====

.. table:: Flops clocked on every edge, groups of any size (mW)

   =======================================  =====  =====  =======  ========  ==========
   Flops                                    Count  mW     Leaf mW  Grade mW  Grade leaf
   =======================================  =====  =====  =======  ========  ==========
   on a free clock (no gate)                2407   3.067  1.412    3.677     1.692
   of these, changing on under 1% of edges  1908   2.251  1.061    2.699     1.272
   spare flops                              64     0.076  0.180    0.092     0.216
   =======================================  =====  =====  =======  ========  ==========

The 1,908 flops on a free clock that change on under 1% of the edges
include all 88 flops on `pclk`. The spare flops are clocked by design, so that a
metal-only change can use them without a new clock wire.

Datapath activity
-----------------

A valid beat is a cycle with `u_stage_control.stage_valid[2]` high, 94.2% of
the workload's cycles. The toggle rate of each net comes from the activity at
its driver, and the mean is taken over every net that a unit's flops and
logic drive. The datapath units are the correction lanes, the statistics
update lanes, the overlap update, the event resolver and the window builder,
and the other units are listed beside them for comparison.

.. table:: Toggles per net per cycle and per valid beat, the share of cycles on which the unit's flops are clocked, and its logic power (mW)

   =============================  =====  =========  ========  ========  ========  =====
   Unit                           Nets   Per cycle  Per beat  Clk on %  Logic mW  Grade
   =============================  =====  =========  ========  ========  ========  =====
   `g_lane[*].u_correction_lane`  6415   0.2408     0.2557    94.2      3.326     3.984
   `g_update[*].u_stat_update`    4197   0.2063     0.2191    92.8      2.295     2.750
   `u_bank_scheduler`             4387   0.1296     0.1376    67.8      1.558     1.867
   `u_core_config`                2623   0.0041     0.0043    100.0     1.352     1.620
   `u_window_builder`             727    0.3119     0.3313    71.3      0.852     1.021
   `u_event_resolver`             3705   0.1080     0.1147    52.5      0.845     1.012
   `u_overlap_store`              14433  0.0292     0.0310    1.2       0.711     0.845
   `u_stage_control`              1075   0.0651     0.0691    100.0     0.666     0.799
   `u_update_buffer`              2085   0.0878     0.0933    26.3      0.553     0.662
   `u_pixel_input`                587    0.2298     0.2441    100.0     0.304     0.365
   `u_halo_port`                  634    0.2102     0.2232    41.8      0.286     0.343
   `u_overlap_update`             4042   0.0272     0.0289    2.6       0.229     0.273
   `u_line_scheduler`             455    0.1606     0.1705    46.6      0.222     0.266
   `u_event_packer`               5591   0.0038     0.0041    7.7       0.185     0.220
   `u_count_stream`               405    0.0723     0.0768    100.0     0.140     0.167
   `u_apb_regfile`                2536   0.0007     0.0008    1.6       0.035     0.041
   `u_core_reset_sync`            5      0.0000     0.0000    100.0     0.003     0.003
   `u_apb_reset_sync`             5      0.0000     0.0000    20.0      0.001     0.001
   =============================  =====  =========  ========  ========  ========  =====

The correction lanes' stages and the window register are clocked on
exactly the valid beats, and every beat's result is used. The statistics
update lanes are clocked on 92.7%, the beats of frame rows 2 to 129 (128 of
130 rows). Their new offset and
variance are kept only where the window is quiet. The resolver's `quiet`
registers are high on 64% to 71% of the cycles (`QN` duty 0.293 to 0.364 in
the activity file), so roughly a quarter of the decided windows throw those
results away. The decision reaches the lanes only at their stage 4, after the
work is done. The overlap update's logic toggles 0.027 times per net per
cycle while its flops are clocked on 2.6% of the cycles. Most of those
toggles start at its inputs from the window builder, the line buffers and
the update lanes, which change on every beat, while it keeps a result only
for the overlap rows.

Opportunities
-------------

The largest item lies outside the standard cells. The SRAM clocks run on
every edge, and gating each SRAM on its accessed cycles would take about
19.2 mW at 1.0 GHz and 23.0 mW at the grade off the views' energy (an
estimate on the abstract view, see SRAMs). On the standard cells it would
also stop the ten SRAM clock buffers (0.18 mW) on the unaccessed cycles.

The standard cells' opportunities are listed by size, each with its figure
at 1.0 GHz and at the grade.

#. `u_core_config.work_gains` holds 1,024 flops on the free tree. It loads
   only at a commit, and no bit changed in the workload. It takes 1.78 mW and
   2.14 mW (flops 1.25 and 1.50 mW, leaf share 0.54 and 0.64 mW). The shadow
   gains behind their 128 gates (`u_apb_regfile.g_gain`) take 0.03 mW with
   their leaves.
#. The other 884 flops on a free clock that change on under 1% of the edges
   take 1.53 mW and 1.83 mW with their leaf share. Among them are 90 of the
   119 flops of `u_stage_control.stage_row` (0.23 mW for the group) and all
   110 of `stage_abort_resume` (0.19 mW), which carry a row number and a
   resume word down the stages, although they change only at row and frame
   boundaries. All 88 `pclk` flops are in this item.
#. `u_bank_scheduler.pending_data` holds 256 flops on the free tree and
   takes 0.53 mW and 0.63 mW with its leaf share. It loads only for a
   write-back, on about 46% of the cycles (the banks' `we_in` less the
   sweep), so a gate on its load could save at most about half, 0.28 mW and
   0.34 mW. Its 96 flops that change on under 1% of the edges are also
   counted in item 2.
#. The trees that carry write data to the SRAM pins take 1.47 mW at
   1.0 GHz, of the 1.61 mW in the bank and line-buffer rows (1.92 mW at the
   grade). They follow `pending_data` and the line buffers' row data to every
   macro on the bus. No change is proposed for them here.
#. The 4,141 hold buffers take 0.56 mW and 0.68 mW, of which 0.39 and
   0.47 mW are functional.
#. The spare flops' clocks take 0.26 mW and 0.31 mW with their leaf share.
   Stopping them would limit what a metal-only change can do.
#. The overlap update's logic toggles on beats whose result is not kept,
   which costs at most its 0.16 mW and 0.19 mW of combinational power.
#. The statistics update lanes' new offset and variance are thrown away on
   about a quarter of the decided windows. The decision comes too late to
   gate them, so this would need the quiet test earlier in the pipeline. The
   lanes' logic takes 2.30 mW and 2.75 mW in all.

The specification's Power section aims at 21.0 mW and 25.0 mW for the
standard cells, 1.69 mW and 2.16 mW under release 1.4. By these figures
item 1 covers the aim at 1.0 GHz, and the grade needs some of item 2 too.
They are shares of the measured power, not measured savings, and a gate adds
its own cells and moves leaves in the tree.

The check's own report
----------------------

The power log holds the timer's 30 warnings about timing groups from output
ports in the kit's Liberty files, then:

.. code-block:: text

   PINS 256581
   SCRIPT FINISHED

`power/unannotated.txt` is empty at both grades. The check's items and notes
read:

.. code-block:: text

   annotated    100 % (at least 95), of 256581 pins
   total        77.31 mW on the run test=workload, mode func, corner TT
   total        87.21 mW on the run test=workload +period_ns=0.833, mode func, corner TT
   period/clk   the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
   period/clk   the workload test=workload +period_ns=0.833 runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   note         activity comes from a run without cell delays, so glitch power is left out
   note         the power of fakeram7_256x256, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Not checked
-----------

- No design change was made and no power was run again, so no saving above
  is measured. Each is a share of the check's per-instance power.
- The leaf share covers only the buffer that drives a flop. The tree above
  it is not shared out.
- The units of flattened logic follow its connections and are not exact at
  the borders between units.
- The activity comes from a simulation without cell delays, so glitches are
  left out, as the check notes.
- The share of quiet windows was read from the activity file by hand, and
  the split of the SRAM input trees by pin came from a one-off query. The
  script prints neither.
- Scan shift power and the `pclk` domain on its own were not looked at.
- The failing inputs were run by hand on copies, not by a make target.
