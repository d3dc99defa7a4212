Correlation of the flow's final timing with sign-off
====================================================

On the routed layout eco-3 the flow's final report (``make finish``, script
``flow/report_timing.tcl``) read a worst setup slack of +0.247 ns at the slow
corner in func mode, and +0.287 ns on the BIST write-data path from
``u_bist.din_pin[24]`` to pin ``A_BIST_DIN[24]`` of ``u_pbuf.u_bank0``.
Sign-off read -0.023 ns on that path, which is its only miss. The flow was
0.31 ns optimistic there, while it read the worst FFT and resampler paths up
to 0.12 ns pessimistic. No margin covers an error that changes sign from one
path to the next.

Both sides were run on the same eco-3 files. Sign-off ran its slack check
with a configuration equal to the project's sign-off configuration but with
the eco-3 netlist, DEF and GDS (``signoff run ... --only slack --out
build/corr/signoff -j 4``). The flow's report script was run on the eco-3
database by the router's command line (``$(PNR_RUN)`` of the tools make
include, 4 threads) with ``LAYOUT_PARASITICS=spef``, once with the fix below
and once on the committed extraction (``6_final.spef`` of eco-3 read as the
committed ``flow/corner_spef.tcl`` reads it). The second run listed every
endpoint, and its group lines equal those of the committed eco-3 report.

The BIST path, stage by stage
-----------------------------

Constraints, derates and cell views were found equal. Both sides read
``constraints/func.sdc`` (derates 0.95 early and 1.05 late on cells and nets,
0.25 ns setup uncertainty on clk_core, propagated clocks), the platform's
cell Liberty and the kit's SRAM Liberty at each corner (sign-off's copies of
the SRAM views are identical to the kit's). The SRAM's setup arc gives the
same time for the same slews. The difference is in the wires:

.. code-block:: text

   flow, eco-3 as committed
     3    0.3599    1.1987    1.3217    5.3345 ^ rebuffer7283/Y (sg13g2_inv_2)
     3    0.0418    0.1818    0.3578    5.6923 v rebuffer7287/Y (sg13g2_inv_8)
                                        0.2873   slack (MET)
   sign-off
     3  357.8348    1.2370    1.1443    5.1586 ^ rebuffer7283/Y (sg13g2_inv_2)
     3   43.7493    0.2082    0.6816    5.8403 v rebuffer7287/Y (sg13g2_inv_8)
                                       -0.0226   slack (VIOLATED)

.. list-table:: BIST path data nets (unscaled) and stage delays, slow corner
   :header-rows: 1

   * - driver
     - net
     - C flow / sign-off (fF)
     - sum of resistors flow / sign-off (ohm)
     - stage delay flow / sign-off (ns)
   * - ``u_bist.din_pin[24]`` Q
     - ``_0495_``
     - 15.5 / 14.9
     - 68 / 194
     - 0.438 / 0.433
   * - ``rebuffer7278``
     - ``net7266``
     - 38.1 / 37.8
     - 132 / 349
     - 0.321 / 0.318
   * - ``rebuffer7280``
     - ``net7268``
     - 148.8 / 148.2
     - 422 / 749
     - 0.871 / 0.843
   * - ``rebuffer7283``
     - ``net7271``
     - 294.7 / 292.9
     - 751 / 2,152
     - 1.322 / 1.144
   * - ``rebuffer7287``
     - ``net7275``
     - 31.0 / 32.7
     - 121 / 321
     - 0.358 / 0.682
   * - ``rebuffer7288``
     - ``net7276``
     - 155.9 / 158.0
     - 502 / 919
     - 0.939 / 0.948
   * - ``rebuffer7291``
     - ``net7279``
     - 215.6 / 214.5
     - 497 / 1,334
     - 1.730 / 1.707
   * - ``rebuffer7296``
     - ``net7284``
     - 202.4 / 200.9
     - 470 / 1,232
     - 1.340 / 1.420
   * - ``rebuffer25694``
     - ``net25682``
     - 6.5 / 6.3
     - 33 / 68
     - 0.248 / 0.349

A stage delay includes the wire into the stage. The capacitance agrees
within 5% on these nets and the resistance does not.
Launch to pin, the data took 7.568 ns in the flow and 7.845 ns in sign-off.
The clock reached the launching flop at 2.383 ns against 2.421 ns and the
SRAM's clock pin at 9.710 ns against 9.724 ns, because the clock nets carry
more capacitance in the flow (``clknet_5_1_0_clk_core``, 217 fF against
189 fF). The SRAM saw a data slew of 0.209 ns against 0.216 ns and
its setup time was 0.669 ns against 0.662 ns (both negative).

Cause
-----

There are two causes, both in the extraction, and they pull in opposite
directions.

The router's database carries a tenth of the technology LEF's via
resistance: 2 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for
TopVia2, against 20, 4 and 2.2 ohm. The platform's ``setRC.tcl``, which the
flow sources at every stage for its wire estimates, sets these values with
``set_layer_rc -via``, and they are saved with the technology of every
database from then on. The router's extractor takes a cut's resistance from
the database. Sign-off extracts from the DEF with the LEF's values
(Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm). Over the nets above
50 ohm the flow's extraction carried a median 16% of sign-off's resistance,
which makes long nets such as the BIST write data far too fast.

The router's own extractor also reads more capacitance than OpenROAD's
extractor with the same rules file: a median 3.6% over the nets above 5 fF,
3.3% in total, and a median 9.8% over the 2,329 clock nets above 5 fF. Paths
through many short nets, such as the FFT and resampler datapaths, read slow
by up to 0.12 ns for that reason.

With the via resistance restored in the router's own extraction the BIST path
read -0.036 ns, 13 ps pessimistic. With sign-off's SPEF files read by the
flow's report it read -0.023 ns. The flow's timer therefore agrees with
sign-off's to within a picosecond once the parasitics are the same.

Fix
---

``flow/corner_spef.tcl`` has a procedure ``extract_corner_spefs`` that
extracts as sign-off does. It writes the block to a scratch DEF beside the
SPEF (``NAME.extract.def``, deleted afterwards) and runs a fresh
``openroad`` session on one thread, which reads the technology, cell and SRAM
LEFs and the DEF, extracts with the kit's rules file
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, model 0) and writes
the SPEF. Each corner then reads its own copy with the capacitance scaled by
1.12 (slow) or 0.88 (fast), as before. The procedure fails when
``openroad`` fails or its log does not report the extracted nets, and it
deletes the old SPEF first, so a missing or stale extraction cannot pass. A
session given a missing rules file stopped with an error and exit code 1.

``flow/report_timing.tcl`` calls it in ``spef`` mode, so the final report
writes the extraction to ``LAYOUT_SPEF`` (``6_final.spef`` in the results)
and no longer reads the file that the finish stage wrote. Because the port
budgets ask the timer for arrivals while the SDC is read, the SPEF files are
read once more afterwards, as sign-off does. The report also lists the ten
worst endpoints of each corner and check (``worst`` lines). The
``annotate`` procedure of ``flow/eco.tcl`` calls it too, so the repair on
the routed layout sees sign-off's parasitics. On eco-3 the extraction adds
about 65 seconds to each call (the func report took 78 s on 4 threads,
against 12 s before).

On eco-3 the new extraction was identical to sign-off's SPEF apart from the
date line, and so were both scaled copies.

Result
------

Slack in ns, eco-3. The ranges give flow minus sign-off in ps over sign-off's
ten worst endpoints of each mode, corner and check, taken from the flow's
listing of every endpoint before the fix and from its ``worst`` lines after.

.. list-table:: Flow against sign-off on eco-3
   :header-rows: 1

   * - mode
     - corner
     - check
     - sign-off worst
     - flow worst before
     - flow worst after
     - ten worst, before (ps)
     - ten worst, after (ps)
   * - func
     - slow
     - setup
     - -0.023
     - +0.247
     - -0.023
     - -116 to +310
     - -1.8 to +2.6
   * - func
     - slow
     - hold
     - +0.187
     - +0.190
     - +0.189
     - +3 to +5
     - +2.5
   * - func
     - fast
     - setup
     - +2.630
     - +2.629
     - +2.630
     - -2 to 0
     - -0.4 to -0.3
   * - func
     - fast
     - hold
     - +0.037
     - +0.035
     - +0.034
     - -2 to -1
     - -3.0 to -2.8
   * - shift
     - slow
     - setup
     - +0.308
     - +0.270
     - +0.314
     - -38 to -7
     - +5.7 to +6.3
   * - shift
     - slow
     - hold
     - +0.187
     - +0.190
     - +0.189
     - +3 to +5
     - +2.5
   * - shift
     - fast
     - setup
     - +4.842
     - +4.889
     - +4.844
     - +40 to +47
     - +1.2 to +1.5
   * - shift
     - fast
     - hold
     - +0.037
     - +0.035
     - +0.034
     - -2 to -1
     - -3.0 to -2.8

After the fix the flow's ten worst endpoints were sign-off's ten in every
row, and the flow's own check (``scripts/check_flow.py``) on the new reports
failed setup at the slow corner in func mode by 0.023 ns, as sign-off does,
where it had passed at +0.247 ns. The first lines of the new func report:

.. code-block:: text

   extracted 142704 nets into build/corr/final/6_final.spef
   slow setup clk_core -0.023 -0.023 1 31145
   worst slow setup -0.0233 u_pbuf.u_bank0.u_macro/A_BIST_DIN[24]
   worst slow setup 0.0267 u_pbuf.u_bank0.u_macro/A_BIST_DIN[21]
   worst fast hold 0.0336 u_pt.data_west[115]$_DFF_PP0_/D

Two differences remain, both in the timer and not in the wires. The port
budgets take the register nearest the mean clock arrival as reference pin.
Sign-off times one corner per session and takes ``u_pt.data_west[95]`` at
the slow corner and ``u_pt.data_west[2]`` at the fast one. The flow times
both corners in one session and takes one pin, ``u_pt.data_east[95]``, for
both. The pass-through inputs' hold therefore reads 2.5 ps high at the slow
corner and 2.9 ps low at the fast one. In shift mode the reset paths pass the
bypass mux ``_2663_``, whose select is held by case analysis on
``test_mode_i``. Sign-off's timer carries a slew of 0.76 ns on that constant
net and merges it into the mux's output slew (0.091 ns against the flow's
0.076 ns), which makes the next stage 9 ps slower there. The flow reads these
paths 6 ps optimistic against 0.31 ns of slack.

Not compared
------------

The typical corner, which sign-off times and the flow does not, was left out,
as were pulse width, the slew, capacitance and fanout limits and the clock
checks. The timing at placement and global routing still rests on the
platform's wire estimates and its via values, and was not compared. The
finish stage's own report still uses the router's extraction. The repair on
the routed layout was not run again with the new extraction, so eco-3 keeps
its miss of 0.023 ns until the next round repairs it.
