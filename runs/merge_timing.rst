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

Run 12: pops from a kept copy of the choice
-------------------------------------------

Every merge node and the root's final merge now form their pops in a second instance of the choice, in a module that synthesis keeps whole (``keep_hierarchy``) so that it cannot merge the two.
The pops then leave the node before the choice fans out into its own buffer.
The merge store slots are loaded whenever the registered room shows them free, so the push count no longer reaches the slot enables.
The even run numbers from 12 on are the merge network and the columns, the odd ones frame control and the counters.

The first-level nodes and the columns now pass the target, and the total slack fell to an eighth::

    worst slack max -0.811
    tns max -25.994

.. list-table:: Run 12, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - tree top node buffers
     - -0.811
     - 47
     - 6
   * - tree second-level node buffers
     - -0.599
     - 62
     - 5
   * - root pair buffers
     - -0.589
     - 13
     - 2
   * - tree stages
     - -0.495
     - 4
     - 1
   * - tree first-level node buffers
     - -0.370
     - 8
     - 0
   * - router
     - -0.287
     - 1
     - 0
   * - column arbiters
     - -0.270
     - 7
     - 0
   * - counters
     - -0.240
     - 1
     - 0
   * - frame control
     - -0.139
     - 1
     - 0

Repair started from -4.19 ns and 3,026 failing endpoints instead of -7.84 ns and 4,340.
What still fails is the exact watermark of the top nodes, pair nodes and tree stages, and the heads of the second-level nodes.
The exact watermark waited for the push count, the pushed periods and the bound after the pops, which the choice selected through three fanout trees in a row (top node of tree 1)::

    0.400  2.551 a221oi_1  _235937_/Y      choice done
    0.313  3.847 buf_2     fanout9284/X
    0.319  5.403 buf_2     fanout7426/X
    0.338  6.449 buf_1     fanout7274/X
    0.207  8.855 nand3b_1  _286138_/Y      watermark[0]

The second-level heads wait for the node's own choice, whose slot selects reach the pushed events through four fanout trees.
Frame control and the counters gained 0.9 and 0.4 ns without any change to them, so part of this run's gain is placement noise.
The 31 copies add 238 cells each.

Run 14: a choice for the buffer of its own, bounds selected by the pops
-----------------------------------------------------------------------

Each node now has two kept instances of the choice, one that drives only the pops to the children and one for its own buffer, and the events and bounds are formed beside them.
The exact watermark no longer waits for the push count and the pushed periods.
The writer hands the buffer the bound from each of its next three pushes on, which it selects by the pop counts: the first is the bound before the pops, the second the bound after one pop from the first side, or the later head when each side gives one.
A Yosys equivalence check with matched registers proves the tree and the root equal to the RTL before the copies.
The slot loading of run 12 changes what free slots hold, so it was checked at the buffer's ports instead, against run 10's buffer with legal pushes and pops: 14 cycles from reset pass for depths 3 and 4, with and without the lag, and a slot enable taken from the wrong room bit fails.
The same check did not finish within ten minutes for depths 6 and 12.

Only one endpoint of the merge network and the columns is still below the target::

    worst slack max -0.601
    tns max -16.731

.. list-table:: Run 14, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - tree top node buffers
     - -0.601
     - 40
     - 1
   * - bank engines
     - -0.526
     - 4
     - 1
   * - frame control
     - -0.431
     - 6
     - 1
   * - counters
     - -0.334
     - 10
     - 0
   * - root pair buffers
     - -0.277
     - 5
     - 0
   * - tree second-level node buffers
     - -0.190
     - 16
     - 0
   * - tree stages
     - -0.153
     - 9
     - 0
   * - tree first-level node buffers
     - -0.149
     - 32
     - 0
   * - column arbiters
     - -0.145
     - 27
     - 0
   * - router
     - -0.091
     - 5
     - 0
   * - formatter
     - -0.086
     - 1
     - 0

The worst path runs from a second-level head through the top node's choice into one of its heads.
The choice hands over the slot selects at 3.9 ns, and the 4:1 select of the second event then passes two fanout trees with an inverter between them::

    0.139  2.721 a21oi_1   u_choice/_356_/Y  choice done
    0.081  3.896 inv_1     u_choice/_504_/Y  slot select leaves the copy
    0.392  4.652 buf_1     fanout7705/X
    0.377  5.832 buf_1     fanout7385/X
    0.674  7.135 nand2_1   _285574_/Y        second event, 42 fF
    0.522  8.510 nand3_1   _285621_/Y        head_event[16], 37 fF

The next endpoint of the top nodes is at -0.298 ns.
The bank engine and frame control endpoints are outside these changes.
Repair started from -3.16 ns and 2,578 failing endpoints and stopped at its bound of 2,300 moves.

Run 16: one-hot slot sources
----------------------------

The kept choice now hands each slot its source as one-hot selects (a0 or b0 for the first, a0, a1, b0 or b1 for the second), and the events are formed by a single AND-OR.
The 4:1 select of the second event no longer waits behind the select of the first.
The equivalence check with matched registers passes against run 14's RTL.

The top nodes went from -0.601 to -0.124 ns, and 71 endpoints fail in all::

    worst slack max -0.692
    tns max -10.246

.. list-table:: Run 16, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - frame control
     - -0.692
     - 5
     - 4
   * - root pair buffers
     - -0.431
     - 9
     - 1
   * - tree first-level node buffers
     - -0.367
     - 15
     - 0
   * - tree stages
     - -0.334
     - 4
     - 0
   * - counters
     - -0.318
     - 2
     - 0
   * - column arbiters
     - -0.244
     - 11
     - 0
   * - tree second-level node buffers
     - -0.225
     - 8
     - 0
   * - tree top node buffers
     - -0.124
     - 16
     - 0
   * - router
     - -0.002
     - 1
     - 0

Repair started from -2.51 ns and 2,074 failing endpoints.
The one merge endpoint below the target misses it by 1 ps.
It is a head of pair node 1, reached from a stage head through the pair's choice, where the repair left weak gates on long wires at the end of the path::

    0.120  2.955 inv_4      u_choice/_325_/Y   choice done
    0.354  5.023 nor2_2     u_choice/_484_/Y   slot select leaves the copy
    0.669  7.436 a221oi_1   _241875_/Y         second event, 33 fF
    0.497  8.261 a221oi_1   _241879_/Y         head option, 17 fF
    0.214  8.475 nand3_1    _241882_/Y         head_event[7]

The other merge units have at least 0.06 ns to spare, but they moved by up to 0.2 ns between runs 14 and 16 without a change in their own paths.

Run 18: single column head in the first-level choices
-----------------------------------------------------

A column shows one head, and the tree ties the second valid bit of the first-level nodes low.
Synthesis keeps the choice module whole and does not carry that constant into it, so run 16's first-level copies still held the logic of a second head.
A parameter now sets it inside the module, which removes 4,600 cells.
The equivalence check with matched registers passes against run 16's RTL.

No endpoint is below the target any more, and 39 fail in all::

    worst slack max -0.335
    tns max -3.780

.. list-table:: Run 18, failing endpoints by unit after the setup repair
   :header-rows: 1

   * - unit
     - worst (ns)
     - endpoints
     - below -0.43 ns
   * - tree top node buffers
     - -0.335
     - 11
     - 0
   * - frame control
     - -0.292
     - 1
     - 0
   * - tree stages
     - -0.242
     - 1
     - 0
   * - tree second-level node buffers
     - -0.238
     - 9
     - 0
   * - tree first-level node buffers
     - -0.211
     - 3
     - 0
   * - column arbiters
     - -0.100
     - 12
     - 0
   * - router
     - -0.071
     - 2
     - 0

Repair started from -2.20 ns and 2,287 failing endpoints.
The worst endpoint is a head of the top node of tree 3 (``head_event[20]``).
The root pair buffers and the counters have no failing endpoint, and frame control passes without a change of its own, so the margin of about 0.1 ns to the target is within the noise seen between runs 14 and 16.

Run 19: both sets together, RTL freeze
--------------------------------------

Run 19 is the merge of runs 13 and 18 (commit e240521, which is the RTL freeze), with ``scan_mode`` split by location ahead of repair in the flow::

    worst slack max -0.299
    tns max -5.019

After detailed placement the slack is -0.170 ns (TNS -0.87), so the target of -0.43 ns is met with 0.13 ns to spare after the repair.
The bench passes with all four figures, coverage is 99.74% of lines and 99.14% of branches, and the mutant bar holds at 26 of 30 and 17 of 20.
The placement still leaves 100 pins over the 0.8 ns slew limit, on nets whose loads repair_design's fanout buffers took from the whole 3 mm column edge on one ``buf_4`` each (3.17 ns at worst); the flow now builds location trees for such nets (run 20).

Run 20 adds those trees for 67 nets of more than 16 loads spread over more than 1,000 um: -0.299 ns after the repair (TNS -3.6) and -0.174 ns placed (TNS -0.73), with 45 pins over the slew limit instead of 100.
The worst five are unchanged (3.17 ns): their nets reach the column edge through a driver of only a few loads, so the new trees do not take them, and they stay open.
The cell count is sign-off's size count of the synthesized netlist.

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
   * - 12
     - 128,433
     - 15,435
     - -0.811
     - -26.0
     - -0.654
     - -13.8
     - 11
   * - 13
     - 122,392
     - 15,446
     - -1.088
     - -77.7
     - -1.109
     - -33.8
     - 11
   * - 14
     - 134,713
     - 15,435
     - -0.601
     - -16.7
     - -0.501
     - -9.3
     - 11
   * - 16
     - 133,584
     - 15,435
     - -0.692
     - -10.2
     - -0.676
     - -7.4
     - 11
   * - 18
     - 128,995
     - 15,435
     - -0.335
     - -3.8
     - -0.238
     - -4.3
     - 11
   * - 19
     - about 128,850
     - not read
     - -0.299
     - -5.0
     - -0.170
     - -0.87
     - 11

The logic cells are the synthesized cells less the ABC buffers and the eight macros.
Global placement reported 1.12% (run 7), 1.11% (run 8), 1.14% (run 9), 1.07% (run 10), 1.01% (run 11), 1.02% (run 12), 1.12% (run 13), 1.15% (run 14), 1.13% (run 16) and 1.16% (run 18) overflowed tiles.
Every run passed the bench with 2 events per cycle, 2 link events per cycle and a 1,024-cycle readout.
Hold, the shift mode and timing after the clock tree were not checked in these runs.
Runs 11 and 13 carry the frame control and counter changes alone, and runs 12 to 18 the merge and column changes alone.

Still open
----------

Run 19 meets the target with both sets of changes (-0.30 ns after the repair, -0.17 ns placed).
The margin depends on the bounded repair, which stopped at its move limit in every run and left weak gates on long wires at the ends of the worst merge paths.
The kept choice modules put 62 submodules into the synthesized netlist, which the flow, the four-state check (run 14's netlist) and the bench take as they are.
The merge changes add about 6,100 logic cells to run 10 (128,995), against a planned 96,000.
The mutant draw of the changed lines leaves two more survivors than run 10's RTL (26 of 30).
Both only let a watermark lag: the stage bound with one period bit of the second head stuck at 0, and the lagging second-level watermark that ignores its third entry.
Synthesis merges the 32 columns' ``window_base`` and ``window_span`` flops into one set in column 31, which drives every column along the north edge; a ``keep`` on the signal did not stop it in a small trial.
OpenROAD aborted once in the placement setup repair (run 11) on an ECO journal assertion; the same assertion stops ``repair_timing -setup`` on a routed database.
Timing-driven global placement is off (``GPL_TIMING_DRIVEN = 0``), and most fanout trees are still built of the weakest buffer.
