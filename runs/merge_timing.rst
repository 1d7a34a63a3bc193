Merge timing at placement
=========================

Runs 7 to 9 take the RTL through ``make flow-legal`` with the flow unchanged (``OR_SEED = 11``, four threads, setup repair bounded to two passes of 1,000 iterations).
Slack is read from the end of ``3_4_place_resized.log`` and from ``make flow-timing`` on the detailed placement.
The endpoint tables come from an extra STA session on ``3_4_place_resized.odb`` with the same libraries, constraints and placement parasitics, grouped by the instance that owns the flop.

Run 7: lagging watermarks in the lower tree levels
--------------------------------------------------

The nodes of the first two tree levels now take their watermark from the buffer and the input bounds before the cycle's pops and pushes.
The root maps every pair head to its bank beside the choice and loads the 3-bit bank number into the spine register, so the router only decodes it.

The watermarks left the list of worst endpoints, but the heads of the same second-level nodes took their place at the same slack::

    worst slack max -2.251
    tns max -1115.589

The worst path runs from the heads of one second-level node through the top node's choice to the pop of its sibling.
Of its 10.33 ns, 3.28 ns are a row of 31 ``buf_1`` cells with 2 fF loads that the setup repair inserted (``rebuffer17189`` to ``rebuffer17234``)::

    2    0.012    0.335    3.612 v _229458_/Y (sg13g2_nand4_1)
    1    0.002    0.200    3.812 v rebuffer17234/X (sg13g2_buf_1)
    1    0.002    0.103    3.916 v rebuffer17233/X (sg13g2_buf_1)
    ...
    1    0.006    0.116    6.692 v rebuffer17189/X (sg13g2_buf_1)

.. list-table:: Run 7, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
   * - tree second-level node buffers
     - -2.251
     - 287
   * - tree top node buffers
     - -2.212
     - 288
   * - bank engines (saturation sum)
     - -1.641
     - 35
   * - tree first-level node buffers
     - -1.586
     - 630
   * - column arbiters
     - -1.375
     - 596
   * - root pair buffers
     - -1.198
     - 76
   * - counters
     - -1.149
     - 120
   * - frame control (seeding)
     - -0.525
     - 7
   * - bank router queues
     - -0.071
     - 8

Every merge level failed on the same kind of path: a parent's choice, then the pop, then the child's next state.
The top node's watermark path went from its heads to the root's pair choice and back, across the distance between tree and root.
The router queue write, at -0.97 ns in the first placement, is now at -0.07 ns, and the readout's moment adder is not among the failing endpoints.

Run 8: tree stages beside the root
----------------------------------

Each tree output now passes a four-entry stage beside the root that loads on its registered room alone (latency 10 to 11 cycles).
The merge buffers form their heads as one AND-OR over one-hot selects, and each bank engine holds its lanes' lost increments for a cycle before summing them.

.. list-table:: Run 8, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - tree second-level node buffers
     - -1.246
     - 263
     - 147
   * - tree first-level node buffers
     - -1.068
     - 367
     - 176
   * - tree top node buffers
     - -1.000
     - 172
     - 21
   * - frame control (seeding)
     - -0.908
     - 12
     - 8
   * - tree stages
     - -0.748
     - 103
     - 17
   * - root pair buffers
     - -0.642
     - 53
     - 20
   * - column arbiters
     - -0.329
     - 181
     - 0
   * - counters
     - -0.182
     - 8
     - 0

The bank engines dropped out, and no path shows a row of repair buffers longer than four.
In the remaining merge paths the choice is done after about 2.4 ns.
After that the pop passes five levels of select logic in the child buffer, each behind its own fanout tree, for example in the second-level node::

    0.101  2.440 nor2_2 _244168_/Y          choice done
    0.227  5.733 buf_4 fanout6760/X         pop reaches the child
    0.140  7.523 nor2_1 _246727_/Y
    0.110  8.323 nor2b_1 _247438_/Y
    0.291  9.244 nand4_1 _247599_/Y         head_event[22]

The seeding path runs from ``col_valid`` along the whole north edge through the 32-input AND to the seed registers.

Run 9: pop count selects last
-----------------------------

The merge buffers now form their next heads, pointers, watermark and occupancy for each pop count from registered state and the pushes, so the pop only drives the final multiplexers.
The AND of the 32 ``col_valid`` pins is registered before it starts the seeding, which the interface allows because the front-end holds a snapshot until it is taken.

The total slack improved by a third, the worst slack did not::

    worst slack max -1.280
    tns max -277.275

.. list-table:: Run 9, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - tree second-level node buffers
     - -1.280
     - 166
     - 70
   * - tree stages
     - -1.132
     - 72
     - 27
   * - tree first-level node buffers
     - -0.979
     - 288
     - 59
   * - column arbiters
     - -0.704
     - 212
     - 43
   * - root pair buffers
     - -0.681
     - 63
     - 14
   * - tree top node buffers
     - -0.589
     - 92
     - 4
   * - counters
     - -0.499
     - 92
     - 24
   * - frame control
     - -0.413
     - 1
     - 0

The seeding path is split: what is left is the AND from the pins into ``all_valid`` at -0.41 ns, because the pins span the whole north edge. The top nodes went from -1.00 to -0.59 ns.
The column arbiters and counters got worse without any change to them, so about 0.3 ns of each figure is placement noise between runs.
Yosys takes the hold case of each head as a flop enable, and ABC rebuilds the multiplexers around it, so the pop still passes about nine gate levels in the child instead of the final two.
The worst path also shows where the rest goes: the parent's choice is done at 2.46 ns, but its signals feed the parent's own buffer (head options, store writes and pointers, several hundred loads in the twelve-entry top node) before the pop is formed, and that fanout tree alone takes 1.23 ns::

    0.235  2.461 nand2_2  _247384_/Y      choice done
    0.271  3.695 buf_1    fanout9833/X    end of the choice fanout tree
    0.181  4.522 nor2b_2  _247483_/Y      pop formed
    0.248  5.496 buf_2    fanout8081/X    pop reaches the child
    0.098  9.347 o21ai_1  _378136_/Y      head_event[21]

Run 10: AND-OR pop selects
--------------------------

The merge buffers and the column buffers now select by the pop count through AND-OR terms instead of multiplexers.
No head flop of the merge network is synthesized with an enable any more (1,768 plain flops), and the merge paths gained 0.4 to 0.7 ns::

    worst slack max -1.041
    tns max -221.829

.. list-table:: Run 10, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - frame control (frame end count)
     - -1.041
     - 12
     - 8
   * - tree first-level node buffers
     - -0.839
     - 267
     - 36
   * - column arbiters
     - -0.818
     - 277
     - 53
   * - counters
     - -0.667
     - 73
     - 32
   * - tree second-level node buffers
     - -0.652
     - 120
     - 6
   * - root pair buffers
     - -0.649
     - 34
     - 17
   * - tree top node buffers
     - -0.573
     - 106
     - 4
   * - tree stages
     - -0.414
     - 24
     - 0

The worst path is no longer in the merge network.
It runs from the root watermark through the 25-bit difference to the frame end into ``remaining`` in frame control (41 cells, a carry chain of xnor and nor stages).
The first-level nodes and the columns fail on the pop from the first level back to the columns, where the fanout trees are still built of ``buf_1`` cells of 0.3 to 0.5 ns each.
The counters fail on their 32-bit ripple carry.

Run 11: frame end count in six-bit steps, split counters
--------------------------------------------------------

Frame control now keeps the periods left to the frame end as a 19-bit high part, a six-bit low part and a borrow.
The root watermark reaches only the low part.
Its new value and the borrow come from one compare and one subtraction of the watermark against the low part plus ``admit_base``, both registered, and the high part takes the borrow in the next cycle.
The frame end and the cut by enable read the three registers.
Each counter is split into 16-bit halves, and the carry out of the low half is registered and added to the high half in the next cycle.
A read adds a carry that is still pending, so the value read is exact at every edge.

Both changes are cycle-exact.
We proved each with SymbiYosys (yices, k-induction from reset) on a miter of the old and new module with every input free, asserting equal outputs, equal state and an equal count.
The proof fails when the saturation guard is taken out of the new counter or the borrow case out of the span compare.

Run 11 did not finish.
OpenROAD aborted in ``repair_timing`` at iteration 1000 of the first pass, on an assertion in the ECO journal, just after a buffer removal::

    1000* |  50 |  569 |  47 |  0 |  33 | +0.1% | -2.694 | -647.4 | -1649.6 | 4081 | g_tree\[1\]...
    ... Assertion '!this->empty()' failed.
     6# odb::dbDatabase::commitEco(odb::dbBlock*)
     7# rsz::Resizer::journalEnd()

A second start of the step from the same global placement repeated the first 80 iterations of the repair log exactly, so we stopped it before iteration 1000.
The abort looks tied to the netlist, so the next RTL change went into run 13 rather than a workaround into the flow, and run 13 passed the same step.

Run 13: column valid AND in two steps
-------------------------------------

An STA session on run 10's database put ``all_valid`` at -0.612 ns, counted in run 10's table under frame control.
Each eight adjacent ``col_valid`` pins are now ANDed and registered beside them, and the four group flops are ANDed into ``all_valid`` a cycle later.
Seeding takes one more cycle after the clear pass, which the interface allows for the reason given in run 9.
The proofs of run 11 do not cover this change, which is a cycle later by design, and the bench does.
The RTL is otherwise run 11's::

    worst slack max -1.088
    tns max -77.681

Frame control and the counters have no failing endpoint left.
The worst path into the frame end count now starts in the readout (``totals_final``) and arrives at 5.33 ns, against 9.11 ns from the root watermark in run 10.

.. list-table:: Frame control and counters, worst slack after the setup repair
   :header-rows: 1

   * - endpoints
     - run 10 (ns)
     - run 13 (ns)
   * - frame end count
     - -1.041
     - 2.770
   * - admission span
     - 0.339
     - 0.869
   * - ``all_valid``
     - -0.612
     - 6.716
   * - group valid flops
     - -
     - 1.918
   * - counters
     - -0.667
     - 1.056
   * - counter increment stage
     - -0.397
     - -0.077

.. list-table:: Run 13, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - column arbiters
     - -1.088
     - 35
     - 1
   * - tree top node buffers
     - -0.827
     - 151
     - 15
   * - tree second-level node buffers
     - -0.673
     - 86
     - 8
   * - tree stages
     - -0.639
     - 14
     - 1
   * - root pair buffers
     - -0.614
     - 48
     - 16
   * - tree first-level node buffers
     - -0.464
     - 79
     - 1
   * - bank channels
     - -0.149
     - 1
     - 0
   * - counters (increment stage)
     - -0.077
     - 1
     - 0

The endpoints below -0.43 ns fell from 156 to 42, all in the merge network and the column arbiters.
The top nodes and the tree stages got worse without any change to them, which is within the placement noise noted for run 9.
The increment stage is now limited by the tag error sum over the 32 columns.
Yosys maps that sum to one multiply-accumulate cell whatever the order of its terms, so a tree in the RTL would not change it.

The worst path runs from ``window_base`` in column 31 to ``col_ready`` in column 0.
Synthesis merges the 32 columns' copies of ``window_base`` and ``window_span``, which all load the same ``admit_base`` and ``admit_span``, into one set of 11 flops in column 31 (run 10's netlist has the same).
That set drives every column along the edge::

    0.311  0.311 ^ g_column[31].u_arbiter.window_base[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.064  2.686 ^ fanout18551/X (sg13g2_buf_2)
    1.438  5.917 ^ _375944_/Y (sg13g2_a21oi_1)
    0.364  9.114 ^ _376095_/Y (sg13g2_nor2_1)          to g_column[0] col_ready

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - flops
     - WNS after repair (ns)
     - TNS after repair (ns)
     - WNS after detailed placement (ns)
     - TNS after detailed placement (ns)
     - latency (cycles)
   * - 6
     - 113,780
     - 14,680
     - -2.231
     - -1,024.7
     - not read
     - not read
     - 10
   * - 7
     - 109,756
     - 14,684
     - -2.251
     - -1,115.6
     - -2.260
     - -846.3
     - 10
   * - 8
     - 113,575
     - 15,434
     - -1.246
     - -421.2
     - -1.141
     - -281.9
     - 11
   * - 9
     - 117,317
     - 15,185
     - -1.280
     - -277.3
     - -1.153
     - -180.7
     - 11
   * - 10
     - 122,857
     - 15,435
     - -1.041
     - -221.8
     - -1.058
     - -122.8
     - 11
   * - 11
     - 123,286
     - 15,442
     - aborted in the repair
     - aborted in the repair
     - not reached
     - not reached
     - 11
   * - 13
     - 122,392
     - 15,446
     - -1.088
     - -77.7
     - -1.109
     - -33.8
     - 11

The logic cells are the synthesized cells less the ABC buffers and the eight macros.
Global placement reported 1.12% (run 7), 1.11% (run 8), 1.14% (run 9), 1.07% (run 10), 1.01% (run 11) and 1.12% (run 13) overflowed tiles.
Every run passed the bench with 2 events per cycle, 2 link events per cycle and a 1,024-cycle readout.
Hold, the shift mode and timing after the clock tree were not checked in these runs.

Still open
----------

The target of -0.43 ns after the setup repair is not met, with 42 endpoints below it in run 13, all in the merge network and the column arbiters.
The frame end count, the counters and the seeding AND are done.
The merged ``window_base`` and ``window_span`` flops need a copy in each column that synthesis keeps, and the first-level pop into the columns is still open.
The merge choices still feed their own buffer before the pops are formed, which costs about 1.2 ns on the second level in run 9; synthesis merges any copy of the choice logic, so that part needs timing-driven buffering in the flow.
Timing-driven global placement is off (``GPL_TIMING_DRIVEN = 0``) and the setup repair is bounded, and many remaining fanout trees are built of the weakest buffer, which both belong to the flow.
