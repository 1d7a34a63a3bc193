Setup at placement and global route
===================================

Setup is signed off routed, at the slow corner with the aged derates, in the ``func`` and ``shift`` modes.
Repair after routing is limited here (``repair_timing -setup`` on a routed database stops on an ODB journal assertion), so the margin has to exist at global route.
R3 read -0.81 ns after the tree, -1.35 ns at global route and -0.72 ns at sign-off, so global route reads about 0.5 ns worse than the repaired tree.
Runs 24 and later take the frozen RTL (e240521) from run 20's synthesis, at four threads with ``OR_SEED = 11``.
Slack below is read by an STA session of our own on the stage's database with the sign-off SDC of each mode (``scan_en`` held by case analysis), unless the flow's own log is named.

Cause
-----

We read the worst paths of run 20's placement (``3_place.odb``, placement parasitics, ideal clocks) and sorted each of the 192 endpoints below +0.2 ns by where its delay goes::

    worst slack max -0.174
    tns max -0.730

.. list-table:: Run 20, endpoints below +0.2 ns by unit
   :header-rows: 1

   * - unit
     - endpoints
     - class
   * - tree top node buffers
     - 87
     - fanout trees of the choice (8 to 14 buffer stages)
   * - column arbiters
     - 51
     - port budget (3.5 ns) and 20 to 24 logic levels
   * - first- and second-level node buffers
     - 43
     - fanout trees of the choice
   * - bank router queues, root, registers
     - 11
     - mixed

The merge paths are wire-dominated in the sense that their delay sits in the drivers of long nets, not in logic depth.
On average 3.25 ns of each path was buffers, 2.32 ns of it in ``sg13g2_buf_1``, which ``repair_design`` uses for most fanout trees under the fanout limit of 8.
The worst path (``g_tree[0]`` top head, -0.174 ns) has 31 stages, 11 of them buffers worth 3.84 ns.
The next one (``g_tree[3]`` top head, -0.115 ns) has an ``inv_1`` driving 61 fF (0.54 ns) and ends on a ``nand3_1`` at 50 fF (0.64 ns).
From the worst path::

         Cap     Slew    Delay     Time   Description
       0.066    0.419    0.418    0.719 ^ fanout18342/X (sg13g2_buf_1)
       0.050    0.326    0.480    1.205 ^ fanout18341/X (sg13g2_buf_1)
       0.078    0.407    0.439    4.167 v fanout7092/X (sg13g2_buf_1)
       0.097    0.314    0.417    5.265 ^ fanout6438/X (sg13g2_buf_2)
       0.024    0.558    0.522    6.175 ^ _280373_/Y (sg13g2_a221oi_1)
       0.024    0.107    0.362    6.541 ^ wire4395/X (sg13g2_buf_2)
                                  8.222   data arrival time
                                 -0.174   slack (VIOLATED)

The design held 14,949 ``buf_1`` cells, 1,865 of them the port buffers that ``buffer_ports`` inserts by default.
The link outputs were driven by ``buf_1`` through 110 fF at a 0.7 ns slew.
The placement setup repair (two passes, 1,000 iterations) started from -1.812 ns after ``repair_design`` and stopped at -0.299 ns on its move limit after 89 s, having resized 252 cells.
Shift mode has 17 ns to spare at 40 ns and is not a concern.

Fix
---

Each fix acts on the drivers of long nets:

- ``sg13g2_buf_1`` is ``dont_use`` in the resize session (``flow/buffer_fanout.tcl``), so ``repair_design`` and the setup repair build with ``buf_2`` and up.
- Ports are buffered with ``sg13g2_buf_4`` (``BUFFER_PORTS_ARGS`` in ``flow/physical.mk``).
- ``flow/place_repair.tcl`` gives every combinational ``_1`` cell that drives a net of over 150 um half perimeter its ``_2`` size, where the library has one.
- The setup repair at placement and after the tree runs with 10 passes and 10,000 iterations and a margin of 0.1 ns in run 24 and 0.4 ns from run 25 on (``flow/place_repair.tcl``, the repair line of ``flow/cts_post.tcl``).

Tried on run 20's own placement, the sizing alone took the worst slack from -0.174 to -0.076 ns (3,987 cells, 6 s).

Run 24 after ``repair_design``, sizing and repair, from the flow's log::

    place_repair: 1205 drivers of nets over 150.0 um upsized
    worst slack max -0.726
    tns max -22.012
    ...
    final |  0 |  7 |  4 |  0 |  2 | +0.0% |  0.121 | ...
    worst slack max 0.121
    tns max 0.000

No ``buf_1`` is left in the design (13,619 ``buf_2``, 7,884 ``buf_4``, 1,674 ``buf_8``, 703 ``buf_16``).
At +0.6 ns and below, 129 of the 175 endpoints are column arbiters behind their 3.5 ns port budget, 27 are root pair buffers fed from ``u_frame_control.active_mode`` across the die (a 722 um hop, 13 buffer stages), and 16 are tree nodes.

Timing-driven global placement
------------------------------

With ``GPL_TIMING_DRIVEN = 1`` the placer runs ``repair_design`` at two timing checkpoints and keeps the result (``keep resizer changes at: 1``).
In the first attempt at run 24, that step had not passed its first 1,000 nets after 2.5 minutes, because the reset and scan enable nets (15,373 and 15,981 loads) are only split by ``flow/buffer_fanout.tcl`` after global placement.
A second attempt (run 25's first start) held both nets from the repair (``dont_touch``, with the scan enable port buffer placed ahead of ``buffer_ports``) and freed them in ``flow/buffer_fanout.tcl``.
The step still sat on its first 1,000 nets for 4 minutes at an overflow of 0.63::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 296, overflow: 0.633, keep resizer changes at: 1, HPWL: 4535061936
            0 |     +0.0% |       0 |       0 |             0 |    133831

Both attempts were stopped, and the option stays off.
All but four of the merge, root and bank endpoints that it would help pass at global route without it (below).

The south band
--------------

Cell density of run 20's placement in 250 um tiles (percent of the area that the macros leave free), rows from the north::

    y 1250   55   58   58   58   57   57   58   58   57   57   56   57   55   56   53
    y 1000   51   55   57   56   58   58   57   56   57   57   56   56   57   55   53
    y  750   32   40   54   57   59   59   56   59   57   59   52   57   38   32   34
    y  500   33   --   --   61   61   59   56   57   56   54   56   45   49   --   --
    y  250   29   33   40   52   55   59   61   59   41   54   49   12   38   34   40
    y    0   30   31   39    3    3   18   49   49    3    7   10    4   37   31   36

The placer fills every region to its target density of 0.60, and the start utilization is 56%, so about 7% of the free area stays empty.
It ends up in the south band between the stacks, where the fewest nets pull, except for the formatter beside the link ports (49%).
The centre tiles carry the most pins (up to 10,200 per tile against up to 9,500 in the north band), which is where global placement's estimate puts its 1.1% of overflowed tiles, but R3, G24 and G25 routed globally with no overflow and Metal2 at 64%.
Of the 148 endpoints that fail at G25's global route, two are readout pipeline flops and none is in the formatter.
We keep the density and the readout and formatter cluster as they are: spreading the centre into the south band would lengthen exactly the merge nets that limit setup, and the router does not need the room.

Run G24: tree and global route
------------------------------

G24 is ``make flow-grt`` on run 24's placement, with the clock scripts of the main branch and the setup repair after the tree at the same margin and effort as at placement.
From the flow's log, the repair after the tree went from -0.296 to +0.006 ns in 252 iterations (51 sizings, 46 buffers), and hold repair (1,694 buffers) left::

    worst slack max 0.008
    worst slack min 0.050
    tns max 0.000

R3 read -0.814 ns at the same point.
Global route had no overflow (Metal2 63.7%, Metal3 53.1%, Metal4 26.4%, Metal5 16.2%, TopMetal1 2.6%) and inserted 186 antenna diodes.
The flow's own reading at global route (its SDC leaves ``scan_en`` free) was -0.63 ns, TNS -48.2, against R3's -1.35 ns.
With the sign-off SDC of the functional mode and global-route parasitics rebuilt from the saved guides (``read_guides`` on ``5_1_grt.odb``), which turned out 0.3 to 0.6 ns optimistic (see run G25)::

    worst slack max -0.352
    tns max -2.863

In that reading all 23 failing endpoints, and all 109 below +0.3 ns, are column arbiter flops behind the column ports.
The shift mode reads +17.95 ns.
Its worst path starts at the port, whose 3.5 ns budget counts from the mean clock arrival, and ends on a flop whose clock arrives about 0.34 ns earlier::

                            1.566    1.566   clock network delay (propagated)
                            3.500    5.066 ^ input external delay
     1    0.007    0.039    0.010    5.076 ^ col_hits[357] (in)
     3    0.018    0.054    0.158    5.234 ^ input2345/X (sg13g2_buf_4)
     ... 18 gates of the arbiter's watermark logic ...
     1    0.006    0.065    0.212    9.679 ^ _359502_/X (sg13g2_a21o_1)
                                     9.679   data arrival time
                            1.222    9.917   clock network delay (propagated)
                           -0.260    9.657   clock uncertainty
                           -0.330    9.327   library setup time
                                    -0.352   slack (VIOLATED)

From the flow's +0.008 ns after the tree to its -0.63 ns at global route, G24 lost 0.64 ns, on column arbiter paths.
Run 25 answers this with more repair margin, and the clock side (column flops about 0.34 ns ahead of the mean arrival) is left to the clock work.

Run 25: margin for global route
-------------------------------

Run 25 is run 24 with the margin of both setup repairs raised from 0.1 to 0.4 ns, to cover what G24's column paths lost at global route.
Global placement and ``repair_design`` repeated run 24 exactly, and the placement repair then ended at::

    final |  0 | 33 | 32 |  0 | 17 | +0.0% |  0.396 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max 0.396
    tns max 0.000

It took 57 s and left area at 62%.
At +0.6 ns and below, 120 of 132 endpoints are column arbiters, nine root pair buffers, two tree top nodes and one bank engine.
The bank engine path is the one that crosses the die between the stacks, from the readout (x 1,407 um) to bank queue 3 in the east stack (x 3,001 um), with a 1,054 um hop and 13 buffer stages (+0.449 ns).

Run G25: tree and global route
------------------------------

G25 is ``make flow-grt`` on run 25's placement.
The repair after the tree started at -0.061 ns (G24 -0.296), ended at +0.052 ns after 288 sizings and 297 buffers, and hold repair (327 buffers) left::

    worst slack max 0.052
    worst slack min 0.050
    tns max 0.000

Global route had no overflow (Metal2 63.7%, Metal3 53.5%, Metal4 26.6%, Metal5 16.1%, TopMetal1 2.5%) and inserted 215 antenna diodes.
The flow's own reading at global route was -0.83 ns with TNS -33.7 (G24 -0.63 and -48.2).
In both runs the flow's worst path is ``col_ready`` of a column arbiter, launched from a flop behind the arbiter's clock gate.

The guides that ``read_guides`` rebuilds gave that path -0.207 ns with the sign-off SDC, against -0.83 ns in the flow.
Its wire loads came out at about half the flow's (29 against 60 fF on ``fanout3878``), and the launching flop's clock arrived 0.25 ns earlier (1.596 against 1.85 ns).
The readings from saved guides are therefore not used for the verdict.
We routed G25's tree database again in a session of our own, with the flow's layer settings and ``global_route`` arguments but without the antenna step, and read both modes there with the sign-off SDC::

    MODE func
    worst slack max -0.829
    tns max -28.114
    FAILING 148 g_column 142 g_tree.u_tree.g_second.u_node 3 u_readout.g_pipeline_slice 2 u_root.g_pair.u_pair 1
    MODE shift
    worst slack max 17.767
    tns max 0.000

This matches the flow's reading, with the flop's clock at 1.847 ns and 61 fF on ``fanout3878``, so the guides had been the optimistic side.
The worst path is the same ``col_ready`` path.
Its launching flop sits behind the arbiter's clock gate and is clocked 0.3 ns after the ungated ``col_ready`` flop, and 25 gates of pending-request logic follow::

            0.161    0.000    1.847 ^ g_column[4].u_arbiter.g_pending[1].slice[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.061    0.202    0.344    7.542 ^ fanout3878/X (sg13g2_buf_2)
                             10.605   data arrival time
                             -0.829   slack (VIOLATED)

Results
-------

Slack in ns at the slow corner; "flow" is the flow's own log or report, whose SDC leaves ``scan_en`` free, and "sign-off SDC" is our session with the mode's SDC.
Run times are wall clock at four threads, on a machine shared with other runs.

.. list-table:: Placement
   :header-rows: 1

   * - run
     - after the placement repair (flow)
     - placed, func (sign-off SDC)
     - placed TNS
     - placed, shift
     - area
     - global placement, resize, detailed placement
   * - 20
     - -0.299
     - -0.174
     - -0.73
     - +17.06
     - 60%
     - 4:17, 13:16, 6:35
   * - 24
     - +0.121
     - +0.128
     - 0
     - +17.95
     - 62%
     - 4:31, 8:13, 4:33
   * - 25
     - +0.396
     - +0.327
     - 0
     - +17.94
     - 62%
     - 3:39, 8:54, 4:35

.. list-table:: Tree and global route
   :header-rows: 1

   * - run
     - after the tree, setup and hold (flow)
     - global route, WNS and TNS (flow)
     - global route, func (sign-off SDC)
     - global route, shift (sign-off SDC)
     - overflow
     - tree, global route
   * - R3
     - -0.814, 0.050
     - -1.35, -
     - not read
     - not read
     - none
     - 9:22, 14:11
   * - G24
     - +0.008, 0.050
     - -0.63, -48.2
     - -0.619, -44.6 (own route)
     - +17.81 (own route)
     - none
     - 6:24, 15:27
   * - G25
     - +0.052, 0.050
     - -0.83, -33.7
     - -0.829, -28.1 (own route)
     - +17.77 (own route)
     - none
     - 9:17, 17:02

Still open
----------

Neither run reaches global route with margin.
The merge, root and bank paths that limited runs 19 and 20 now pass, and 142 of the 148 endpoints that fail at G25's global route are column arbiter flops (the rest are three second-level tree nodes, two readout pipeline slices and one root pair).
They combine the arbiter's logic depth with two clock effects: the port budget counts from the mean clock arrival while the arbiter flops are clocked 0.34 ns earlier, and the ``col_ready`` paths launch from flops behind a clock gate whose delay the tap balance does not see.
Both clock effects belong to the clock work (the gated groups and the tap balance), and they are worth about 0.3 ns on these paths.
On routes of our own with the sign-off SDC, G24 reads -0.619 ns with TNS -44.6 and 208 failing endpoints (187 column arbiters, 19 tree nodes, two readout slices), and G25 -0.829 ns with TNS -28.1 and 148 (142 column arbiters).
Raising the margin from 0.1 to 0.4 ns (run 25) cleared most of the tree nodes and cut TNS, but made the worst column path 0.2 ns worse, so the larger margin does not buy slack where global route takes it.

Not checked
-----------

- Detailed routing and sign-off of these runs; setup at the typical and fast corners.
- Hold at global route: the guide-based session read -0.142 ns in the functional mode, which was not followed up, and the flow's hold repair inserted 1,694 buffers in G24 but 327 in G25.
- The clock checks (insertion, skew, clock slew) of G24 and G25.
- Resistance-aware global routing (``-resistance_aware``) and timing-driven placement with the large nets split before placement were not tried.
- Power and leakage after the sizing (area went from 60% to 62% at placement).
