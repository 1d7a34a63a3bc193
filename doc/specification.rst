==============================
Asternal-AER: specification
==============================

Asternal-AER is the digital readout of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end above it, reads the time code of every hit, and either streams the events or histograms them into sixteen 16-bit bins per pixel.
At the end of a frame it reads and clears the histograms and sends one lifetime record per pixel.
The block is one flat level, ``aer_top``, in IHP SG13G2 at 115 MHz (8.695 ns), built with OpenROAD-flow-scripts and signed off at the long-life grade.
Release 1.1 adds a 16-bit frame number to the link, so that a lost or repeated frame can be seen there without a register read.
It is built as a functional ECO on release 1.0's routed database (Release 1.1 by functional ECO).
What is seen at the ports and registers is given in the interface note.
This note gives the units, the pipeline, the floorplan and the clocking, with the main sizes and margins derived.

Data flow
=========

.. code-block:: text

   col_* (north, 32 columns)
     -> 32 column arbiters (snapshot, grant, code capture, column buffer)
     -> 4 merge trees of 7 two-input nodes (period order)
     -> 4 tree stages -> root (two events per cycle) -> spine register
          histogram mode: bank router -> 8 bank queues -> 8 bank engines + SRAMs
                          -> readout (read and clear, one pixel per cycle)
          event mode:     formatter
     -> formatter -> link register -> link_* (south)

Units
=====

Column arbiter (x32)
--------------------

Each arbiter holds one snapshot, a 32-bit pending mask and its period number.
Each cycle it grants the lowest pending row and clears that bit at the same edge.
The grant flops drive ``col_grant_valid`` and ``col_grant_row``.
The code returns two edges after the grant edge and is written straight into the column buffer beside the pins, with its row and period.
Two grants can be in flight, so an arbiter grants only with a credit, which is the buffer depth less its occupancy and the grants in flight.
The buffer holds four entries, so a column grants once per cycle while the tree drains it (three entries hold a column with two thirds of the hits to 1.17 events per cycle in the cycle model).

``col_ready`` is a flop whose next value looks ahead.
It is set when the mask will hold at most one hit after this cycle, judged from the incoming hits when a snapshot is being taken, and that hit has a credit for the next cycle.
Only the arbiter itself takes credits, so the last hit is then granted in the next cycle, and a snapshot taken in that cycle never meets an ungranted hit.
An empty snapshot retires in the cycle it is taken and only advances the period number.

Period numbers
--------------

Ordering uses a 6-bit period number that the block keeps for each column.
After each core reset and clear pass, all columns are seeded with one common number, whose low four bits are column 0's first tag, once every column presents a snapshot.
Every taken snapshot advances its column's number by one.
A tag that differs from the expected low bits is counted and the snapshot is taken as the expected period.
Events carry the low four bits as their tag.

Two period numbers a and b are compared as ``(b - a) mod 64 < 32``, which is exact while both lie within 32 consecutive periods.
The root watermark W is the oldest period that the block can still emit.
Columns admit a period only if it lies less than ``span = min(20, frame_end - W)`` periods after the broadcast W.
So every live period lies in ``[W, W + 20]``, and every compared value in 32 consecutive periods.
The span must be longer than the loop from the root through admission, grant and code return back to the root (about ten cycles), so that columns with few hits per period do not starve the root.
The plan's span of 16 is a little short: in the cycle model, a run of periods with three events each let W advance seven periods in three cycles, and the root stood idle for two cycles (seed 2 of the 3-events decay workload, 1.9996 events per cycle).
A span of 20 removes every such gap in that model.

Streams and watermarks
----------------------

Every stream between a column, a node and the root carries up to two head events and a watermark.
The watermark is never newer than any event that the stream can still send.
For a column it is the head's period, else the oldest grant in flight, else the held snapshot's period, else the next period it will take.
For a node it is the third buffered event's period, else the older of its two inputs' bounds after this cycle's pops.
A head may pass a node only if it is not newer than the other input's next head or, where there is none, its watermark.
So the merged stream is in period order at every level.

A watermark may lag, because it is only a bound.
The nodes of the first two tree levels take theirs from the buffer and the input bounds before this cycle's pops and pushes, so that no pop or push decision reaches the watermark register, and it trails the exact value by up to one cycle.
The top node of each tree, the tree stages and the root's pair nodes keep the exact watermark.
In the cycle model the lag costs nothing in the two lower levels, but a lagging tree output buffer lost cycles in the rotating tree workload with 3 events per period (1.9993 events per cycle without the tree stages, 1.9999 with them).

Merge trees and root
--------------------

Four trees of seven nodes merge eight columns each.
Each node has a buffer of ``MERGE_DEPTH`` entries (1 to 4) with two write ports, and passes up to two events per cycle.
A node counts only its registered free space, so it passes at most ``MERGE_DEPTH/2`` events per cycle in a steady stream.
``MERGE_DEPTH`` is therefore 4, the fewest entries with which one node passes two events per cycle.
A node has to pass more than one event per cycle only when a period's hits lie in few columns.
With 48 hits in one tree, six in each of its columns, each of the tree's two level-2 nodes carries one event per cycle, so two entries keep up.
With the hits in columns 0 to 3, one level-2 node carries them all, and fewer than four entries limit the rate.

.. list-table:: Events per cycle at the root (top-level simulation of the RTL in histogram mode, every column presenting in every cycle, after 2,000 cycles of settling, over 8,000 to 12,000 cycles)
   :header-rows: 1

   * - hits of each period
     - ``MERGE_DEPTH`` 1
     - 2
     - 3
     - 4
   * - spread over all 32 columns
     - 2.0
     - 2.0
     - 2.0
     - 2.0
   * - 48 in one tree, a different tree each period
     - 1.41
     - 2.0
     - 2.0
     - 2.0
   * - 48 in one fixed tree (columns 0 to 7)
     - 1.0
     - 2.0
     - 2.0
     - 2.0
   * - 48 in columns 0 to 3
     - 0.5
     - 1.0
     - 1.5
     - 2.0
   * - 48 in columns 0 and 1
     - 0.5
     - 1.0
     - 1.33
     - 2.0

Ties between equal periods are broken round-robin, so that columns running in step do not all feed the same banks.
The first-level node n takes columns 2n and 2n+1 as its first and second inputs, and every tie pointer is reset to the first input.
The top node of each tree has a deeper buffer (twelve entries) that keeps two events ready for the root across the admission loop.
Each tree output then passes a four-entry stage beside the root.
The stage loads what the tree shows as far as its registered free space allows, with no order decision, so the root's choices never reach the trees in the cycle they are made.
Two entries give 1.0233 events per cycle in the cycle model, four give 2.0000.
The root takes up to two events per cycle from the four trees, both from one tree if need be, and the last events of one period together with the first of the next.
It is built as two pair stages (trees 0 and 1, trees 2 and 3) with four-entry buffers and a final two-input merge, because a four-input choice in one cycle was 10 ns long at the first placement.
The final merge loads the two-slot spine register, but only with a credit from the consumer.
The bank number of each event is mapped from the pair heads beside the choice and is loaded into the spine register with the event.

Bank router and queues
----------------------

Each event increments one bin of one pixel.
Group ``g = p[0]``, bank index ``k = (bin[1:0] + p[2:1] + p[6:5]) mod 4``, word ``p[9:1]``, lane ``bin[3:2]``.
The rotation by column and row bits spreads the early, busy bins of neighbouring pixels over the four banks of a group.
The group stays ``p[0]`` so that the readout can alternate groups on consecutive pixels.
The router decodes the registered bank number and writes each event into the queue of its bank, and each queue takes two writes per cycle.
The root is held back while any queue lacks room for the events in flight to it and two new ones.
Each queue holds fourteen entries. The room signal is registered, so a queue must keep space for four more entries plus this cycle's events to it. In the cycle model with that registered room, twelve entries lost four cycles over eight seeds (1.9999 events per cycle) and fourteen lost none.

Histogram banks
---------------

Each bank is one 512x64 single-port SRAM with its engine.
A read of word X at edge s returns data into the read register at the macro pins at edge s+1.
The four 16-bit lane adders, each beside its own pins, work in the next cycle, and the write of X is at edge s+2.
A read may issue at edge s only if no read issued at s-2, whose write owns that edge.
So a bank completes at most one increment every two cycles, unless updates coalesce.
Consecutive updates of one word coalesce in an accumulate register, each lane adding the number of updates merged into it.
A read at s of the word that the update read at s-1 writes at s+1 takes the forwarded value.
The forward register holds the address and data of every write, clear writes included, for one cycle only, so no forwarding state outlives an update.
Counts saturate at 65,535, and each clamped increment is counted.
The lanes' clamped increments are held for one cycle before they are summed, so they reach the counter one cycle after the write.

Readout
-------

A frame's acquisition ends when W passes the frame end.
The banks then drain: queues empty, accumulate registers empty and no read or write in flight.
Then the readout reads pixel p from group ``p[0]`` at word ``p[9:1]`` in all four banks of the group in one cycle, and writes zero to the same word in the next.
The groups alternate, so one pixel is read every cycle and a frame takes 1,024 cycles.
The four 64-bit words are de-rotated into bins 0 to 15, and a pipeline computes the early sum, the late sum and the first moment.
The read and clear is destructive, so a pixel is read only when the formatter has a credit for its record.
After reset a clear pass writes zero to all eight banks in 512 cycles.

Formatter and link
------------------

In event mode each spine entry becomes one beat of up to two events.
In histogram mode each record becomes one beat.
A buffer feeds the link register, which loads whenever it is empty or a beat moves, so the link carries one beat per cycle.
Credits cover every beat in flight, so ``link_ready`` reaches only the link register and no stage can lose data.

The frame number is put on the beats as they leave the buffer for the link register.
Two registers sit beside the buffer:

- ``frame_number`` (16 bits) counts the beats with the last flag that left the buffer before the last edge, and wraps.
  ``number_step`` is set at the edge where such a beat leaves, and the number of the beat at the buffer's head is ``frame_number + number_step``.
  When a marker or the record of pixel 1023 is loaded into the link register, that sum is still its own frame's number.
  The pop depends on ``link_ready``, which arrives 3.9 ns into the cycle, so it is registered in ``number_step`` before it reaches the carry chain.
  With the pop as the counter's enable, synthesis folded it into the carry-in, and the first ECO edit missed setup by 2.13 ns on ``frame_number[14]``.
- ``record_index`` (5 bits) counts the beats since the last one with the last flag and stops at 16, so it gives a record's position k for k from 0 to 15.

The link register takes the number into bits 15 to 0 of a marker, and bit k of the number into bit 63 of record k.
Beats leave the buffer in the order they were pushed, so counting them at the buffer's output gives every beat the same number as counting them at its input would, however many frame ends wait in the buffer.
Both registers are cleared by the core reset only, which ``rst_n`` alone drives, so ``reg_rst_n`` and ``COUNTER_CLEAR`` never reach them.

The link register must know whether a beat came from the root or from the readout, because the mode can change while beats of the last frame still wait for ``link_ready``.
Bit 63 of a buffered beat holds that flag, set on records and clear on event beats and markers.
The bit is free in both formats: event beats leave bits 63 to 50 clear, and the moment is at most 120 x 65,535 = 7,864,200, below 2^23.
A marker is a buffered beat with the last flag set and bit 63 clear.
The root loads a marker only when its final choice has no event ready, and it takes an event only when one is ready, so a marker never shares a beat with an event.
The number is therefore ORed into bits 15 to 0 of a marker, which are zero, and nothing else of the beat changes.

Register interface
------------------

Every ``reg_`` input is captured by ``reg_clk`` flops beside the pins.
The request level crosses into ``clk`` through a two-flop synchronizer.
The captured address, write flag and data are loaded only by a new request and carry no reset, so they stay stable until the core has seen the request fall, even when ``reg_rst_n`` falls in mid-write.
The acknowledge level returns through a two-flop synchronizer, and ``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops.
Settings and counters live in the ``clk`` domain.

Frames and settings
===================

Frame control keeps the number of periods from W to the frame end, and the admission span.
At each frame start it copies the written settings to the active set, so one frame never mixes two settings.
A write that clears enable during a frame moves the frame end to ``min(frame_end, B + 20)``, where B is the window base that frame control last gave the columns, the root watermark of the cycle before.
Columns admit a period only if it lies less than 20 periods after B, so no column can have taken ``B + 20``.
In event mode the root places an end-of-frame marker behind the frame's last events, and the formatter sends it as a beat with ``link_last`` that holds no event and carries the frame number.

Resets and test
===============

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
The register side also clears on ``rst_n``, so no acknowledge rises during a core reset.
The minimum length of each reset is three ``reg_clk`` periods (120 ns), derived in the interface note.
``scan_mode`` bypasses both synchronizers and holds the SRAM enables low.
Scan replaces every flop, with eight chains on ``clk`` of about equal length and one on ``reg_clk``, stitched by location.
No chain ends on a synchronizer's first stage.

Latency
=======

For one hit in one snapshot with nothing else in flight, the event moves as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - snapshot taken
   * - 1
     - grant flops
   * - 3
     - code captured into the column buffer
   * - 4, 5
     - first and second node levels
   * - 6
     - top node (tree output buffer)
   * - 7
     - tree stage
   * - 8
     - root pair stage
   * - 9
     - final merge into the spine register
   * - 10
     - formatter buffer
   * - 11
     - link register, ``link_valid`` high

That is 11 cycles against the limit of 12, and the bench measures 11 (``test=latency``).

Size
====

The RTL of release 2.0 synthesizes to 124,237 cells and 15,468 flops with the flow's settings (trial T3), counted the way sign-off counts them, without the synthesis buffers and tie cells.
Release 1.0's frozen RTL gave 128,846 cells and 15,446 flops (run 20); the clock gates add 1,913 cells and take away the hold multiplexers of the flops behind them.
The locked size is 130,000 cells.
The requirements estimate about 32,000 cells on two-entry merge nodes.

We count the units by synthesizing the RTL again with the flow's own script and settings, with each unit kept as a module of its own.
The flat columns split the flow's netlist, which is the one that sign-off counts.
A flop keeps its RTL path there, and each gate is counted with the registers, clock gates, macro pins and kept merge choices that it feeds.
A gate that feeds more than one unit is counted once, as shared.
The last two columns repeat the kept synthesis with ``MERGE_DEPTH`` = 2.
Clock gates count as cells, and the eight macros are not in the table.

.. Generated by scripts/size/synth_units.sh (unit_table.py); do not edit.

.. list-table:: Cells and flops by unit, generated by scripts/size/synth_units.sh
   :header-rows: 1

   * - unit
     - cells, kept
     - flops, kept
     - cells, flat
     - flops, flat
     - cells, two entries
     - flops, two entries
   * - column arbiters (32)
     - 41,614
     - 5,664
     - 39,671
     - 5,323
     - 41,614
     - 5,664
   * - tree level 1 (16 nodes)
     - 22,336
     - 1,904
     - 19,337
     - 1,806
     - 14,112
     - 976
   * - tree level 2 (8 nodes)
     - 13,184
     - 952
     - 12,763
     - 952
     - 9,072
     - 488
   * - tree top nodes (4)
     - 15,004
     - 1,404
     - 14,034
     - 1,404
     - 15,020
     - 1,404
   * - root tree stages (4)
     - 4,211
     - 472
     - 3,784
     - 472
     - 4,218
     - 472
   * - root pair nodes (2)
     - 4,258
     - 238
     - 3,823
     - 238
     - 4,266
     - 238
   * - root final merge
     - 1,348
     - 67
     - 1,097
     - 63
     - 1,348
     - 67
   * - bank router and queues (8)
     - 9,086
     - 1,345
     - 8,866
     - 1,345
     - 9,086
     - 1,345
   * - histogram bank engines (8)
     - 7,002
     - 1,820
     - 6,760
     - 1,808
     - 7,002
     - 1,820
   * - readout
     - 7,870
     - 779
     - 7,566
     - 779
     - 7,852
     - 779
   * - formatter and link
     - 2,294
     - 755
     - 2,291
     - 755
     - 2,294
     - 755
   * - registers and register port
     - 2,207
     - 474
     - 2,213
     - 457
     - 2,191
     - 474
   * - frame control
     - 572
     - 62
     - 526
     - 62
     - 572
     - 62
   * - reset synchronizers
     - 14
     - 4
     - 5
     - 4
     - 14
     - 4
   * - top level
     - 264
     - 0
     - 0
     - 0
     - 264
     - 0
   * - shared by several units
     - 0
     - 0
     - 1,501
     - 0
     - 0
     - 0
   * - total
     - 131,264
     - 15,940
     - 124,237
     - 15,468
     - 118,925
     - 14,548

The kept units add up to 131,264 cells and 15,940 flops, which is 7,027 cells and 472 flops more than the flat netlist.
Only the flat synthesis sees across the boundaries between units:

- The 32 arbiters register the same ``window_base`` and ``window_span`` broadcast, and the flat netlist merges them into one set in column 31 (341 flops).
- A leaf's column number is a constant, so the first-level buffers lose 98 of the column bits that both children of a node share.
- 33 more flops are unread, constant or duplicated in another unit (register-port write data, the channels' return flags, four spine bits).
- The rest is logic behind these flops and logic that the flat run folds or shares across boundaries, most of it in the arbiters and the first tree level.

ABC's result for a unit that ``MERGE_DEPTH`` does not touch moves by up to 0.7% between the two kept runs (register port, 2,207 and 2,191 cells).

Most of the block is in the arbiters and the merge network.
Each arbiter holds 166 flops and about 1,240 cells in the flat netlist, for its 32-bit pending mask, the grant and the grant in flight, its period numbers, and the four-entry column buffer of code, row and period with its watermark.
The merge network (three tree levels, the tree stages and the root) holds 4,935 flops and about 54,800 cells, because every node, stage and pair carries two heads, a watermark and a buffer, with the period compares and the pop and push choices for two events per cycle.

Two-entry nodes would save 12,336 cells and 1,392 flops in the first two tree levels (the top nodes keep their twelve-entry buffers), but they do not sustain two events per cycle when a period's hits lie in four columns or fewer.
A node takes pushes only against the free space registered at the last edge, because counting this cycle's pops as room would chain the choices of every level above it into its push, from the root down to the column buffers, in one 8.695 ns cycle.
An entry freed by a pop is then refilled one cycle later, so each event holds its entry for two cycles and a node of ``MERGE_DEPTH`` entries passes at most ``MERGE_DEPTH/2`` events per cycle.
Four entries are the fewest that pass two.
With a period's hits spread over the eight columns of a tree or more, two-entry nodes keep up, because no node below the top node then carries more than one event per cycle.
With 48 hits in columns 0 to 3, one level-2 node carries them all, and the RTL gives 1.0 events per cycle with two entries and 2.0 with four (Merge trees and root).

Floorplan
=========

The die is 3798.90 x 1519.56 um (5,772,656 um2), with the core from (10.08, 11.34) to (3788.64, 1508.22) um.
The flow sets both boxes as constants, so that the outline no longer moves with synthesis.
They were solved once from the frozen RTL's netlist (run 20) for a 5:2 die at 52% starting utilization:

- The netlist holds 1,738,347.6 um2 of cells once the synthesis buffers are removed, and 1,200,819.2 um2 of macros, so the core needs 2,939,166.8 / 0.52 = 5,652,243.8 um2.
- The core sits on the 0.48 x 3.78 um site and row grid, with a margin of at least 10 um rounded up to the grid, which is 21 sites (10.08 um) and 3 rows (11.34 um).
- The die height h then follows from (2.5 h - 20.16) (h - 22.68) = 5,652,243.8, which gives h = 1519.02 um and 395.86 core rows.
- The core takes the nearest whole number, 396 rows (1496.88 um), so the die is 1519.56 um high and 2.5 times that, 3798.90 um, wide.
- The core holds 7,872 whole sites (3778.56 um) of that width, which leaves 10.26 um to the east.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 3778.56 x 1496.88 um, 5,656,050.9 um2
   * - starting utilization
     - 2,939,166.8 / 5,656,050.9 = 51.96%
   * - die
     - 3798.90 x 1519.56 um, 5,772,656 um2
   * - goal on the die area
     - at most 5,772,700 um2

The floorplan check holds the starting utilization that these boxes give to 52 +- 1%, read from the flow's own sizing report.
A netlist whose cell area moves by more than about 3% from run 20's therefore fails the check, and the outline must then be derived again.

The eight macros (784.48 x 191.34 um) stand in two stacks of four against the west and east core edges, so that the spine between them is 2209 um wide.
From south to north the rows are MX, R0, MX, R0 at y = 11.34, 317.68, 517.02 and 823.36 um.
Each MX and R0 pair faces one 115 um channel with its pin edge, and the middle pair sits back to back with a halo of 4 um on each macro.
The west stack holds bank indices 0 and 1 and the east stack 2 and 3, each channel both groups of one index.
The stacks end at 1014.7 um, which leaves a north band of 489.5 um over the full width for the arbiters and the first merge levels.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``col_`` ports, 54 per column in column order from the west, each column within its own 1/32 of the edge
   * - south
     - ``clk`` at the centre on Metal4, ``link_`` and ``rst_n`` to either side
   * - west
     - ``reg_`` ports and ``reg_clk``
   * - east
     - ``scan_`` ports

The grid has Metal1 rails (0.44 um), TopMetal1 straps of 4.0 um at a pitch of 50.4 um, which are the block's supply pins, and Metal5 straps of 2.0 um at a pitch of 30 um over each macro.
The macro's supply pins run on Metal4 within 38.8 um of its pin edge, so that pitch puts a strap of each net over every pin in either orientation.
Signals route on Metal2 to TopMetal1, and TopMetal2 is left to the chip.

Clocking
========

``clk`` enters at the centre of the south edge.
The macros block Metal1 to Metal4 over both stacks, so the tree is a spine with ribs rather than an H-tree, and the flow places its buffers by script before the tree builder grows the leaves.

- A root buffer at the pin drives a spine buffer midway between the lowest and the highest rib, so that the spine reaches both ends at about the same time.
- Five ribs run east and west: one along each channel row (y = 260 and 766 um), one through the spine between them (513 um), and two in the north band (1140 and 1337 um).
  Each rib has a row buffer on the centre line and a half-rib buffer at the middle of each half, which halves the longest rib wire.
- Taps on each half rib take its sinks in order along the rib, in groups of at most 320 sinks and 400 um.
  No trunk net drives more than eight loads, the kit's fanout limit.
- The tree builder grows a leaf tree from each tap with clusters of eight.
  Clock gates are sinks of these trees and drive their registers directly, so a gate is the last clock stage.
- Each macro's clock pin hangs on its channel's half rib, ahead of the tap and leaf levels, and delay cells between the rib and the macro's buffer set its lead over its channel flops to about 0.7 ns (review R24).
- After the tree is built, delay cells go in ahead of every tap whose mean sink arrival is more than 0.08 ns before the latest tap's mean.

Every net from the root to the last buffer level (a net that drives a buffer, an inverter or a delay cell) carries a non-default rule of twice the minimum width and spacing and routes on Metal4 and Metal5.
Leaf nets are free.
``reg_clk`` gets its own small tree from its west pin.

The budget at the slow corner with aging is 2.7 ns of insertion and 0.6 ns of skew.
After the first tree (run R1, placement parasitics, slow corner, aged derates) the registers' arrivals ran from 2.23 to 2.65 ns, a skew of 0.42 ns, and the macros led their channel flops by 0.94 to 1.08 ns.

Clock gates
-----------

Release 2.0 gates every register group that loads in a small share of the cycles, through ``aer_clock_gate`` (the kit's ``sg13g2_slgcp_1``).
Each gate drives four to six flops as the last clock stage, because the kit's only clock gate reaches the 150 ps clock slew at typical at about 35 fF (review P4).
``test_enable`` is ``scan_en``, so every gate is open in shift.
An enable is taken from registers only, and is high in every cycle in which the group's next value differs from its value (push, pop and shift, clear).
Each gated group asserts in the RTL that it holds while its enable is low, qualified where a register holds no data (an empty head or a free slot), so every bench run checks the enables.
The period and valid bits that start the merge choices stay on the free-running clock (review P1), as do the period counters, watermarks, choice state, reset synchronizers, crossing flops and the register port's handshake.

.. list-table:: Clock gates by group (flops and gates counted in the flow's synthesis)
   :header-rows: 1

   * - group
     - flops
     - gates
     - enable
     - enable high (workload)
   * - column grant row and period (32)
     - 352
     - 64
     - ``grant``
     - 5.7%
   * - column flight copy (32)
     - 352
     - 64
     - ``col_grant_valid``
     - 5.7%
   * - column head entry, row and code (32)
     - 480
     - 96
     - ``entry_valid[0] | flight_valid``
     - 10.9%
   * - column entries 1 to 3 (32)
     - 2,016
     - 384
     - ``entry_valid[i] | flight_valid & entry_valid[i-1]``
     - 0 to 0.6%
   * - column pending mask (32, since 1.0)
     - 1,024
     - 256
     - ``take | grant``
     -
   * - merge level 1 head bodies (16 nodes)
     - 640
     - 128
     - ``filled[h] | offered``
     - 15.9%
   * - merge level 1 store slots
     - 768
     - 160
     - ``slot_free[i] & offered``
     - 10.9%
   * - merge level 2 head bodies (8 nodes)
     - 320
     - 64
     - ``filled[h] | offered``
     - 30.5%
   * - merge level 2 store slots
     - 416
     - 80
     - ``slot_free[i] & offered``
     - 19.9%
   * - top node, tree stage and pair node store slots
     - 1,352
     - 260
     - ``slot_free[i] & offered``
     - 6.8 to 45.6%
   * - bank queue entries (8 queues)
     - 1,232
     - 224
     - write to the queue's bank and the entry below filled, or the entry above filled
     - 3.8%
   * - bank engines' accumulate, fetch, add and forward registers (4 channels)
     - 920
     - 160
     - ``update_valid``, ``issue``, ``fetch_valid``, ``write_sampled``
     - 23 to 27%
   * - channel output registers
     - 256
     - 44
     - ``returned_valid``
     - 4.2%
   * - formatter beat buffer
     - 650
     - 110
     - ``push`` to that entry
     - 0.4%
   * - settings, counters and frame totals
     - 308
     - 56
     - write strobe, carry or ``COUNTER_CLEAR``, ``totals_valid``, frame start
     - under 1%
   * - readout bin selects and frame totals
     - 102
     - 19
     - the readout pipeline's enable, ``totals_final``
     - 4.2%

The gates of 1.0 in the histogram banks and the readout pipeline stay as they were.

Power
=====

The limit is 170 mW on the sustained workload of the top bench (the ``workload`` run, whole), in the ``func`` mode at the typical corner.
Release 1.1 drew 190.48 mW there (run R14), so release 2.0 must recover at least 20.5 mW (10.8%) with the same function, outline and pins.

The figure follows from the registers that load rarely.
About 8,400 of the 15,468 flops load in well under a quarter of the cycles but are clocked in every one.
A gated ``sg13g2_sdfrbpq_1`` saves its clock pin's internal energy (about 21 fJ a cycle in the plan, 36 fJ measured as 4.17 uW at 115 MHz on R14) and about 4.3 fF of pin and wire, and each ``sg13g2_slgcp_1`` costs about 2.5 uW for its own clock pin and latch.
With four to six flops per gate and enables high in the cycles given below, gating those groups saves about 19 to 25 mW net.

.. list-table:: Power by unit, release 1.1 (R14, sign-off) against release 2.0 (trial T3 at the tree stage, ``make power-trial``), typical corner, mW
   :header-rows: 1

   * - unit
     - clock network
     - sequential
     - combinational
     - macros
     - total, 1.1
     - total, 2.0
   * - column arbiters (32)
     - 25.80 / 13.91
     - 24.50 / 9.97
     - 4.39 / 4.74
     - 0 / 0
     - 54.69
     - 28.61
   * - merge tree, level 1 (16 nodes)
     - 9.96 / 5.13
     - 9.60 / 3.74
     - 1.92 / 1.94
     - 0 / 0
     - 21.47
     - 10.81
   * - merge tree, level 2 (8 nodes)
     - 6.29 / 3.20
     - 5.23 / 2.57
     - 2.20 / 2.17
     - 0 / 0
     - 13.73
     - 7.93
   * - merge tree, top nodes, stages and root
     - 13.55 / 8.75
     - 10.84 / 7.07
     - 6.69 / 6.51
     - 0 / 0
     - 31.08
     - 22.33
   * - bank router and queues
     - 7.29 / 2.46
     - 6.84 / 0.88
     - 2.65 / 1.93
     - 0 / 0
     - 16.78
     - 5.27
   * - histogram channels
     - 9.85 / 4.78
     - 7.19 / 2.87
     - 1.83 / 2.18
     - 17.04 / 17.04
     - 35.91
     - 26.88
   * - readout
     - 3.15 / 1.52
     - 1.03 / 0.55
     - 0.04 / 0.03
     - 0 / 0
     - 4.23
     - 2.11
   * - formatter, registers, frame control, resets
     - 6.30 / 3.02
     - 6.06 / 1.35
     - 0.24 / 0.27
     - 0 / 0
     - 12.60
     - 4.64
   * - total
     - 82.19 / 42.77
     - 71.29 / 28.99
     - 19.97 / 19.77
     - 17.04 / 17.04
     - 190.48
     - 108.57

Each cell of the first four columns gives 1.1 and then 2.0.

The clock network column is the power of the tree and the clock gates, shared among the flops that each cell serves.
In 1.1 the flops' clock pins take 64.45 mW of the sequential column.
The 2.0 figures are an estimate before routing, with placement wires, which read 1.5 mW high against the sign-off of 1.0's tree stage (``runs/power.rst``).
Most of the saving is in the tree, whose ``sg13g2_buf_16`` gave way to ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels and which now reaches about 7,000 sinks instead of 15,500, and in the clock pins of the gated flops.

Timing
======

The constraints apply the timing grade from the installed kit at build time.
Sign-off times each corner in a session of its own, and the constraints set that corner's derates.

.. list-table::
   :header-rows: 1

   * - corner
     - late cell delays
     - early clock cell delays
     - early data cell delays
     - nets
   * - slow (1.08 V, 125 C), with aging
     - x1.113 (5% OCV and 6% aging)
     - x0.92 (5% OCV and 3% aging)
     - x0.95
     - +-5%
   * - fast and typical
     - x1.05
     - x0.95
     - x0.95
     - +-5%

The slow corner's SDC serves setup and hold alike, so hold at the slow corner is timed with the aged clock derates.
The launch clock then runs at x0.92 and the capture clock at x1.113, against x0.95 and x1.05 for OCV alone, which is stricter than the requirements' hold without aging.
We keep this as long as hold closes with it.
The flow loads both corners in one session and takes the aged set, so its hold repair is stricter at the fast corner as well.

Release 1.1 by functional ECO
==============================

Release 1.1 is built on release 1.0's final routed database (run R9), so that 1.0's RTL, bench, scripts and database stay as they were released, and ``make`` still rebuilds 1.0 exactly.
The RTL change is a patch that is applied to a copy of the frozen RTL, and the bench change a patch on a copy of the bench.
The patched copy is synthesized with 1.0's synthesis settings.
Registers keep their names through synthesis, so the two netlists are matched register by register, and gate names are not used.

The ECO then works on the routed database:

- Copy the fan-in cones of the new registers, and of every 1.0 register whose next-state function changed, into the database, and remove the gates that no longer drive anything.
- Place the new cells in free sites next to their cones, and connect the new flops to the clock tree at leaf level, with no clock net over eight loads, and to the end of the nearest ``clk`` scan chain.
- Repair, route the changed nets incrementally, fill and write GDS, in two passes as the ECO stage of 1.0 needed (review E2).
  The repair may resize 1.0 cells in place and shift neighbours where a wider cell needs the sites, and every such cell is listed.

The ECO has its own sign-off configuration with the same locked limits.
Its ``[frozen]`` table starts from 1.0's final database and keeps ports, pins, pin order, outline and placement, and its ``except`` list holds exactly the changes that the check reports, each with its reason.

Registers
---------

The patch changes the next-state function of 29 registers of 1.0 and adds 22.
The ECO's netlist comparison (``eco/frame_number/netlist_diff.py`` at commit 77b876d) found this set in every run: it matches the registers of the two synthesized netlists by name and compares their next-state functions by random-pattern signatures.
A register-matched equivalence of the two RTL versions with Yosys, run outside the repository on the first form of the patch, gave the same 29 registers.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - change
   * - ``u_formatter.frame_number[15:0]``
     - 16
     - added
   * - ``u_formatter.number_step``
     - 1
     - added
   * - ``u_formatter.record_index[4:0]``
     - 5
     - added
   * - ``u_formatter.link_data[15:0]``
     - 16
     - takes the number on a marker
   * - ``u_formatter.link_data[63]``
     - 1
     - takes the number's bit on records 0 to 15
   * - ``u_formatter.entry_data`` bit 63 of each entry (flat bits 63, 127, ... 639)
     - 10
     - holds the record flag
   * - ``u_reg_if.read_hold[1:0]``
     - 2
     - ``ID`` read value 0x02 in the low byte

No register of 1.0 is removed.
The readout's record bit 63 and the moment's bit 23 behind it no longer exist in 1.0's netlist, because synthesis found them constant from the adders' widths, so the patch, which no longer reads the readout's bit 63, removes nothing there.
The synthesized netlist of the patched copy holds 15,468 flops against 15,446, and 128,883 cells against 128,846, counted as in Size (261,940 against 261,842 with the synthesis buffers and ties), in run R10.
ABC maps the whole netlist again, so part of that difference lies in gates outside the changed cones, which the ECO does not copy.

We compared three forms of the change by the registers they touch:

.. list-table::
   :header-rows: 1

   * - form
     - 1.0 registers changed
     - registers added
   * - number and index at the buffer's input, number written into the pushed beat
     - 172 (bits 15 to 0 and 63 of all ten entries, two read-hold bits)
     - 21
   * - number and index at the buffer's output, a record flag in a new bit per entry
     - 19
     - 31
   * - number and index at the buffer's output, the record flag in bit 63 (built)
     - 29
     - 21, and ``number_step``

The built form adds one register more than the function needs, the registered step that keeps ``link_ready`` out of the carry chain, and it changes the fewest 1.0 registers among the forms that add no register per entry.
A new flop costs more in a routed database than a changed cone, because it needs a clock leaf, a place in a scan chain and an entry under ``clock_tree`` in the ``[frozen]`` table.
All three forms give the same link in every case, also with a mode change while beats wait in the buffer.

Placement
---------

The formatter's 733 flops lie at the south edge between x = 1502 and 1997 um and y = 30 and 431 um, in the band between the macro stacks beside the ``link_`` pins, where rows have free sites.
The new flops, the counter's adder, the index and the number's selection go there.
The two read-hold bits lie at (426.7, 778.7) and (1005.1, 744.7) um in the register block, and their new cone is the ``ID`` term of the read multiplexer.

Verification
------------

- The top bench checks the number on every end-of-frame beat and the 16 bits of every histogram frame, numbers consecutive across mode changes, 0 after each ``rst_n``, unchanged by ``reg_rst_n`` alone and by ``COUNTER_CLEAR``, the moments, and ``ID``.
- The wrap needs 65,536 frames, too many for the top bench, so a short simulation of the formatter alone ends 65,537 frames in each mode and checks the number through the wrap.
- Gate simulation and equivalence of the ECO's netlist against the patched RTL, and the ``[frozen]`` figures, come from the sign-off of the ECO's configuration.
- The reference model is patched on a copy in the same way, and its self-test covers the numbered end-of-frame beat, the number's bits in records 0 to 15 beside the 23-bit moment, the wrap from 65,535 to 0 and consecutive numbers across event and histogram frames.

Models
======

The period-order merge and one bank's pipeline were model-checked before the RTL was closed, and a cycle model sized the buffers.
What the models found and what had to be decided are part of this specification.

.. include:: ../model/murphi/README.rst

.. include:: ../model/README.rst
