Electrical: slew on the die-wide nets
=====================================

The sign-off limit on data slew is 0.8 ns at the slow corner, with the aged derates of the timing grade.
Most nets that reach across the die are broadcasts: the core reset and ``scan_en`` to every flop, ``scan_mode`` to the reset bypass and the macro controls, and the column window (``window_base``, ``window_span``) to the 32 arbiters along the 3.8 mm north edge.
``flow/buffer_fanout.tcl`` builds location trees for such nets ahead of ``repair_design``.

Runs 21 to 23 take the frozen RTL (e240521) from the fixed outline through ``make flow-legal``, with the synthesized netlist of run 20 (the same 261,850 instances and 15,446 flops), four threads and ``OR_SEED = 11``.
Only ``flow/buffer_fanout.tcl`` changes between them.
Slew is read on ``3_place.odb`` with ``3_place.sdc`` (functional mode, aged derates) and placement parasitics, by ``report_check_types -max_slew -violators`` at the slow corner, as in the flow's ``3_detailed_place.rpt``.
Each violating pin was traced back through buffers and inverters to its source in an STA session of our own.

Cause
-----

Run 20 left 39 pins over the limit (the 45 counted in the merge timing record include six setup lines of the same report).
By source:

.. list-table::
   :header-rows: 1

   * - source
     - pins
     - nets
     - worst slew (ns)
   * - merged window registers, through their inverted copies
     - 20
     - 3
     - 3.165
   * - ``readout_read`` of bank group 0
     - 2
     - 1
     - 0.872
   * - local nets changed by the setup repair after ``repair_design``
     - 9
     - 1
     - 0.911
   * - local nets changed by legalization
     - 8
     - 3
     - 1.259
   * - ``scan_mode``, core and register reset, ``scan_en``
     - 0
     - 0
     - -

The worst three nets::

    _364532_/A2  0.800  3.165  -2.365 (VIOLATED)  net12636  fanout12636 (buf_4)  8 loads over 3148 x 30 um
    _363762_/A2  0.800  2.590  -1.790 (VIOLATED)  net12643  fanout12643 (buf_4)  8 loads over 2847 x 30 um
    _365162_/A   0.800  1.808  -1.008 (VIOLATED)  net12634  fanout12634 (buf_4)  8 loads over 2253 x 26 um

    source g_column[31].u_arbiter.window_base[1]$_DFF_PN0_/Q
      via fanout_g_column__0___u_arbiter_window_base__1___0_0 (buf_4) < _360491_ (inv_4) < fanout12636 (buf_4)

Synthesis keeps one set of the eleven window flops for all 32 columns (in column 31's arbiter, 177 flops against 166 in the others), since every column registers the same ``admit_base`` and ``admit_span``.
The logic that depends on the window alone is merged with them, so the inverted copies of ``window_base[1]``, ``window_base[3]`` and ``window_span[0]`` (nets ``_069992_``, ``_068351_``, ``_070063_``) each reach 9 to 11 loads along the whole edge.
The flow's trees took nets of more than 16 loads only.
``repair_design`` then split these nets for the SDC's fanout limit of 8 without regard to distance and hung eight loads from 2.3 to 3.1 mm apart on one ``buf_4``.
``readout_read`` (10 loads over 1.9 mm) went the same way.
In all, 18 of ``repair_design``'s fanout buffers drove nets spread over more than 1,000 um.

Fix
---

Two fixes were open: one copy of the window registers per group of columns, kept apart through synthesis, or trees placed from the loads in the flow.
The window paths are not critical.
In run 20 the worst of them (``window_base[1]`` to ``col_ready`` of column 28) met setup with 1.807 ns to spare, 2.425 ns of it spent in the slow input ramp of a single gate.
One set of keep registers per column costs 341 flops, with their scan cells and per-column copies of the shared inverters, against a limit of 130,000 cells with about 1,150 to spare.
We therefore fixed the fanout in the flow and left the RTL as frozen:

- Every net of more than 8 loads (the SDC's fanout limit) spread over 1,000 um gets a location tree ahead of ``repair_design``, instead of only those over 16 loads (run 21). The three inverted window copies and ``readout_read`` are among them.
- Leaf groups span at most 500 um of half perimeter and upper groups at most 1,000 um (run 22). A lone load passes to the next level unbuffered, and loads that cannot share a buffer within the limit stay on the source net for ``repair_design``'s wire buffers, unless they are more than eight.
- An inverter between two such nets is copied into leaf groups of its own loads, and the copies hang on the source's tree (run 23). This undoes in the layout what synthesis merged across the columns: 25 inverters (the window bits, ``seed_valid``, ``readout_clear``, ``active_mode``, eleven ``spine_event`` bits and one other net) become 305 copies.
- ``scan_mode`` keeps its own tree of pairs.

In run 21 the span limit doubled at each level, so the top levels of some trees still drove long wires from one ``buf_4`` (1,856 um to five loads of ``readout_clear``, 0.725 ns).
Run 22 held them to 1,000 um, but the window paths fell to 0.911 ns of slack, because each merged inverter sat at the column 0 end of its register's tree and sent its output along the edge again through a second tree::

    0.584  window_base[0] flop, two wire buffers, three levels of its tree    2.402
    0.238  _358681_/Y (inv_4)                                                 2.640
    1.487  wire buffer and three levels of the inverted net's tree            4.127
    0.911  slack (MET) at g_column[0].u_arbiter.col_ready

With the copies (run 23) the worst window path has 2.15 ns of slack.
The reset and ``scan_en`` trees are seven levels deep instead of four, and the worst reset recovery slack is 2.80 ns (3.28 ns in run 21).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slew pins after ``repair_design``
     - slew pins placed
     - worst slew placed (ns)
     - nets over 1,000 um above 0.8 ns
     - fanout buffers of ``repair_design`` over 1,000 um
     - tree buffers
     - window path slack (ns)
     - WNS / TNS after repair (ns)
     - WNS / TNS placed (ns)
   * - 20
     - 26
     - 39
     - 3.165
     - 4 of 125
     - 18
     - 5,366
     - 1.807
     - -0.299 / -3.59
     - -0.174 / -0.73
   * - 21
     - not kept
     - 21
     - 1.280
     - 0 of 84
     - not read
     - 5,795 inserted
     - not read
     - -0.299 / -4.12
     - -0.288 / -1.12
   * - 22
     - 0
     - 19
     - 1.262
     - 0 of 58
     - 0
     - 5,842
     - 0.911
     - -0.299 / -4.12
     - -0.215 / -1.05
   * - 23
     - 0
     - 20
     - 1.264
     - 0 of 39
     - 0
     - 5,529
     - 2.150
     - -0.299 / -3.59
     - -0.213 / -0.98

The worst slew of each class of net over 1,000 um, in ns:

.. list-table::
   :header-rows: 1

   * - run
     - column window
     - core reset
     - ``scan_en``
     - ``scan_mode``
     - others
   * - 20
     - 3.165
     - 0.780
     - 0.567
     - 0.375
     - 0.872
   * - 22
     - 0.383
     - 0.353
     - 0.375
     - 0.367
     - 0.661
   * - 23
     - no net over 1,000 um
     - 0.360
     - 0.385
     - 0.365
     - 0.662

The logic cell count is sign-off's size count of the synthesized netlist, 128,850 in every run, since the flow changes nothing before placement.
The layout gains buffers and, in run 23, 280 inverters net: 153,688 instances after repair, against 153,344 in run 20.
The worst setup path is in the top node of merge tree 0 in all four runs and passes no tree buffer or inverter copy.
Its slack after the repair is the same in each (-0.299 ns), and its placed slack moves with legalization.

Run 22 was also taken through the clock tree and global routing with main's clock and route scripts.
After the tree it reads -0.163 ns (hold 0.050 ns), against -0.161 ns in R4.
Global routing had no overflow.
On global-route parasitics its report lists 143 pins over the slew limit, worst 1.18 ns, none of them on a net spread over 1,000 um (R4: 155 pins, worst 0.93 ns).
Setup there is -1.01 ns (TNS -255) against R4's -0.84 ns (TNS -234), on a column arbiter path from the pending mask to ``col_ready`` that passes no tree buffer.

What is left
------------

The 20 pins still over the limit in run 23 are on local nets that the setup repair or legalization changed after ``repair_design`` had left none::

    g_channel[2].u_channel.channel_data[37]$_DFF_PN0_/D  1.264  o21ai_1 _235062_, one load 431 um away
    _245874_/B                                           0.899  nor2_2 _227753_, 8 loads over 265 x 200 um
    g_channel[0].u_channel.channel_data[45]$_DFF_PN0_/D  0.803  o21ai_1 _236939_
    _268042_/A                                           0.802  _268040_, 3 loads
    _368682_/A                                           0.800  nand4_1 _368671_, 3 loads

In run 20 the ``nor2_2`` net first appears after the setup repair (``3_4_place_resized.odb``), and the ``o21ai_1`` and ``nand4_1`` nets after detailed placement.
A ``repair_design`` pass after the setup repair would take the first kind; the routed ECO stage runs one on extracted parasitics.
They are listed here and were not changed.

Routed check
------------

The baseline R4 (``make signoff`` of the current main, which has run 20's trees) was read after detailed routing, before its routed ECO stage.
We copied ``6_final.odb`` and the flow's ``6_final.spef`` and read them with only the slow corner loaded, the committed functional constraints and propagated clocks.
The SPEF left 1,014 drivers unannotated (1,009 on R3), which were not examined.
Worst setup slack in that session is -0.169 ns.
199 pins are over the limit:

.. list-table::
   :header-rows: 1

   * - source
     - pins
     - nets
     - worst slew (ns)
   * - merged window registers (``net12636``, ``net12643``, ``net12634``)
     - 21
     - 3
     - 1.511
   * - local nets, none spread over 1,000 um
     - 178
     - 45
     - 1.083
   * - ``scan_mode``, core reset, ``scan_en``
     - 0
     - 0
     - -

Of the 125 nets spread over 1,000 um, only the three window nets are over the limit.
``scan_mode`` reaches 0.230 ns, the core reset 0.656 ns and ``scan_en`` 0.486 ns.
The next highest are eleven ``spine_event`` nets of about ten loads, whose ``repair_design`` fanout buffers (``buf_2``) drive about 1,070 um at 0.70 to 0.79 ns.
Runs 21 to 23 give these nets location trees.
Of the 178 local pins, 73 are on nets of 500 to 1,000 um that a register or gate drives with no buffer between (``setting_frame_length``, tree ``out_event`` and ``head_event``, bank counters), and which passed at placement.

The flow's SPEF is an extraction at nominal wire values.
On R3 the same session read 177 pins over the limit with the flow's ``6_final.spef`` and 695 with sign-off's own slow extraction (worst 1.502 and 1.672 ns), so R4's sign-off will read more than 199.
The figures above are a floor.

Not checked
-----------

- Runs 21 to 23 were not routed, and run 23 not taken to global routing. The routed check reads R4, which has neither fix.
- R4 was read before its routed ECO stage and without sign-off's extraction, which was not done when this was written.
- Only the slow corner in the functional mode was read for slew, not the shift mode or the fast and typical corners.
- The RTL option (registers kept per group of columns) was not tried, so ``make bench`` was not run.
