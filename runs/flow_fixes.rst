Placement fixes for release 2.0
===============================

Two weaknesses of release 1.0 were mended late, in the ECO and by hand, and are now fixed in the placement stage that makes them: chains of ``sg13g2_buf_2`` on the worst setup paths, and input port nets that break the stricter antenna deck.
Both were judged on release 1.0's own placement input, so that the RTL changes of 2.0 do not enter the comparison.
We copied R12's base results up to ``3_3_place_gp.odb`` (with ``2_floorplan.sdc``) into a new build folder and ran ``do-3_4_place_resized do-3_5_place_dp`` through ORFS directly, at four threads.
The baseline is R12's own run of the same two steps with the 1.0 scripts (its logs and ``3_5_place_dp.odb``).
Trial FX1 had ``buf_4`` leaves and no diodes, and FX2 ran the committed scripts.

Every slack below is slow-corner setup with the flow's constraints and the project's corner RC.
The figures after detailed placement come from one session per database (``estimate_parasitics -placement``, ``report_checks`` over the worst 5,000 endpoints), the others from the stage logs.

Buffer chains
-------------

The chains are built by ``repair_design`` in the resize step, after ``flow/buffer_fanout.tcl``.
In R12 it reported::

    [INFO RSZ-0034] Found 3416 slew violations.
    [INFO RSZ-0035] Found 3634 fanout violations.
    [INFO RSZ-0038] Inserted 16955 buffers in 4934 nets.

Of the 13,625 ``buf_2`` after detailed placement, 13,248 are its ``fanout`` buffers.
The setup repair in ``flow/place_repair.tcl`` added 12 buffers, and the tree stage adds clock buffers only.
``repair_design`` mends fanout while it walks each net's Steiner tree and adds a buffer wherever eight loads have gathered.
A net of n loads therefore becomes a chain of about n / 7 buffers, each driving seven loads and the next buffer, and not a tree of log8 n levels.
It takes the smallest buffer allowed (``buf_1`` is excluded, so ``buf_2``) and sizes up only for slew and capacitance, which eight nearby loads never break.
On the merge tree's choice nets (``take``, its inverse and the slot selects) four such chains follow each other.
At placement these paths still had 0.2 to 0.4 ns with ideal clocks, so the placement repair, which works only below 0.1 ns, never saw them.
They became the worst paths once the tree's skew and the routed wires were added (release 1.0 closed at +0.018 ns).

R12's path from ``g_tree[1].u_tree.g_second[1].u_node.u_buffer.head_event[49]`` to ``g_tree[1].u_tree.u_top.u_buffer.g_store.slot[250]`` (the worst path at sign-off) after detailed placement::

     8    0.076    0.250    0.375    0.813 ^ fanout18633/X (sg13g2_buf_2)
     8    0.061    0.204    0.373    1.187 ^ fanout18632/X (sg13g2_buf_2)
    ...
     7    0.126    0.334    0.409    5.319 v fanout5878/X (sg13g2_buf_2)
     8    0.105    0.156    0.368    5.688 v fanout5877/X (sg13g2_buf_4)
     8    0.094    0.250    0.380    6.068 v fanout5876/X (sg13g2_buf_2)
    ...
                                     0.391   slack (MET)

Twelve fanout buffers in four chains take 4.0 ns of its 7.7 ns.

We now build a location tree in ``flow/buffer_fanout.tcl`` for every net over the fanout limit of 8, not only for the broadcast nets: loads are split by position into groups of at most eight, each with its own buffer, and the groups are joined again above.
Upper levels use ``buf_4``.
Leaves use ``buf_2`` on all but the broadcast nets, which keep ``buf_4`` as before.
Leaves of ``buf_4`` (FX1) gave the same timing within 0.25 ns on the merge paths but 4.6% more cell area, since ``buf_4`` is 1.6 times the size of ``buf_2``.
``repair_design`` then finds no fanout violation and keeps to slew and capacitance::

    buffer_fanout: 3694 nets, 20079 buffers
    [INFO RSZ-0034] Found 1895 slew violations.
    [INFO RSZ-0038] Inserted 4116 buffers in 1895 nets.

The same merge path in FX2 has six buffers, one per tree level, and +2.043 ns.

.. list-table:: Placement on R12's input (slow corner, flow constraints)
   :header-rows: 1

   * - figure
     - R12 (1.0 scripts)
     - FX1 (``buf_4`` leaves)
     - FX2 (committed)
   * - worst slack / TNS before setup repair (ns)
     - -0.790 / -23.0
     - -0.180 / -0.49
     - -0.191 / -0.79
   * - endpoints failing before setup repair
     - 98
     - 15
     - 18
   * - worst slack / TNS after setup repair (ns)
     - +0.053 / 0
     - +0.056 / 0
     - +0.044 / 0
   * - worst slack / TNS after detailed placement (ns)
     - +0.094 / 0
     - +0.120 / 0
     - +0.115 / 0
   * - endpoints under 0.5 ns
     - 178
     - 136
     - 145
   * - worst slack, top nodes / second level / root (ns)
     - 0.238 / 0.193 / 0.348
     - 0.871 / 0.660 / 1.305
     - 0.699 / 0.657 / over 1.4
   * - ``head_event[49]`` to ``slot[250]`` (ns, buffers)
     - +0.391, 12
     - +2.282, 6
     - +2.043, 6
   * - buffers on the worst 200 paths (mean count, delay)
     - 5.0, 1.40 ns
     - 2.8, 0.75 ns
     - 2.9, 0.79 ns
   * - ``buf_2`` (of them ``repair_design`` fanout)
     - 13,625 (13,248)
     - 360 (0)
     - 14,715 (0)
   * - standard cells, area (um2)
     - 154,532, 2,296,791
     - 156,373, 2,403,412
     - 157,812, 2,330,987
   * - resize step, ``repair_design`` alone (s)
     - 648, 324
     - 954, 552
     - 871, 504
   * - detailed placement step (s)
     - 361
     - 408
     - 416

FX2 includes the 1,552 port diodes below (8,448 um2 of its 34,196 um2 more area).
The worst paths at placement are now the column watermark paths and the tag error counter in ``u_registers``, whose delay is in ``repair_design``'s wire buffers across the die and not in fanout chains.
The stage's own power estimate, with default activity and not the workload's, rose from 639.6 to 645.2 mW.

Port antennas
-------------

The kit's antenna deck in the stricter form of the flow notes ran on release 1.0's GDS (R12, ECO stage) with 4 threads in 47.5 minutes and 7.9 GB, and gave the known 16 markers::

    Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: 4 each
    gates at 3658.2, 1418.1 and 1420.1 um: sum_m1_m4 203.497 (m4_ratio 191.6)
    gates at 474.9, 1429.6 and 1431.6 um: sum_m1_m4 200.823 (m4_ratio 159.4)

These are the nets of ``col_code[302]`` and ``col_code[34]``, about 100 um from their pins on Metal4.
``flow/place_repair.tcl`` now puts an ``sg13g2_antennanp`` beside the pin of every input port net that drives a gate, after the setup repair and before detailed placement, and joins its supplies with ``global_connect``.
Hold repair inserts its cells on the load side, so the diode is expected to stay on the net of the pin.
``clk`` and ``reg_clk`` are left out, because the tree scripts read their port nets, and so are the eight unread ``reg_wdata`` bits.

On FX2's placed database all 1,552 of those ports have their diode, every diode is placed and powered, and detailed placement reported no violation.
The core edge lies 11.3 um inside the pins.
Measured from the core edge beside each pin, 1,215 diodes sit within 5 um, 197 within 10 um and the farthest at 25 to 30 um, where the input buffers crowd the top rows.
``col_code[302]``'s diode is in the top row 2.3 um to the side of its pin.
Release 1.0's database already held 177 ``sg13g2_antennanp`` from antenna repair and passed sign-off's equivalence and LVS, and the cell has no function in its Liberty view.

Not run
-------

- The clock tree, routing and sign-off were not run on FX2, so the gain at sign-off and the strict deck on release 2.0's GDS are still to be seen.
- The resize step is 3.7 minutes slower. ``repair_design`` takes longer on fewer buffers; we did not find out why.
- ``clk`` and ``reg_clk`` have no port diode.
- FX1 and FX2 differ in their leaves and in the diodes, so the diodes' own effect on timing was not measured apart.
