========================
Design review findings
========================

The architecture plan was reviewed against the requirements before any design work, and again by a second reading of the plan.
Each finding below gives the failing case, its severity, the fix that the design carries, and the bench case or run that covers it.
High means the block fails or misses a requirement, medium a likely miss or rework, low a minor fault.
Bench cases are printed by the top-level bench as ``CASE <id>`` lines in the run named.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 6 30 19

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - ``col_ready`` from a flop with one snapshot register takes two cycles per snapshot, which holds the root to about 1.47 events per cycle.
     - high
     - ``col_ready`` looks ahead from the incoming hits and the credit.
     - bench R1 (``test=ordering``)
   * - R2
     - A link register that reloads only every other cycle halves the link rate and doubles the readout.
     - high
     - The link register loads when empty or when a beat moves.
     - figures ``link_events_per_cycle``, ``readout_cycles``
   * - R3
     - Two-entry nodes and a root that takes one event per tree reach 1.69 to 1.87 events per cycle.
     - high
     - Nodes and root pass two events per cycle, nodes hold four entries, the tree output buffer twelve, bank queues fourteen, all sized by the cycle model.
     - figure ``events_per_cycle``; bench R3 (``test=codes``, loads with each period in one tree); cycle model
   * - R4
     - A window of seven periods is shorter than the admission loop.
     - high
     - 6-bit period numbers and a span of 20 (the cycle model showed 16 to be short).
     - figure ``events_per_cycle``
   * - R5
     - Records in flight are lost when ``link_ready`` falls.
     - high
     - Credits cover every beat in flight; a pixel is read only with a credit.
     - bench R5 (``test=backpressure``)
   * - R6
     - A watermark that moves on at the last grant lets a later period pass an earlier one.
     - high
     - The column watermark covers grants in flight.
     - bench R6 (``test=ordering``); merge model
   * - R7
     - Coalesced updates with a +1 adder lose counts.
     - medium
     - Each lane adds the number of merged updates, saturating.
     - bench R7 (``test=histogram``, ``test=codes``); bank model
   * - R8
     - Forwarding state that outlives a clear carries an old count into the next frame.
     - medium
     - The forward register lives one cycle and captures clear writes.
     - bench R8 (``test=histogram``); bank model
   * - R9
     - A counter read across clocks can be torn.
     - medium
     - The read value is latched in ``clk`` at the access and held.
     - bench R9 (``test=registers``)
   * - R10
     - A bench limit of 1.95 passes a design that misses two events per cycle.
     - high
     - The limit is 2.0 over a steady window.
     - figure ``events_per_cycle``
   * - R11
     - A 4-bit period compare cannot order a window of eight periods.
     - high
     - 6-bit period numbers, span of 20, every compared value within 32 periods.
     - bench R11 (``test=ordering``); merge model
   * - R12
     - After ``rst_n`` alone the front-end's tags run on and the block hangs.
     - high
     - Own period numbers seeded after reset; a mismatch is counted.
     - bench R12 (``test=resets``)
   * - R13
     - ``reg_ack`` rises with reset data after a core reset.
     - high
     - ``rst_n`` also clears the register side of the handshake.
     - bench R13 (``test=resets``)
   * - R14
     - The last increment of a frame is lost if readout starts before the banks drain.
     - high
     - Readout waits for queues, accumulate registers and writes to finish.
     - bench R14 (``test=histogram``); bank model
   * - R15
     - A bin boundary written during readout splits one frame two ways.
     - medium
     - Frame settings take effect at the next frame start.
     - bench R15 (``test=registers``)
   * - R16
     - Columns in step with a fixed tie-break feed one bank group.
     - medium
     - Round-robin ties and a bank rotation with row bits.
     - bench R16 (``test=codes``)
   * - R17
     - Reset lengths and the return from scan are undefined.
     - medium
     - Minimum length three ``reg_clk`` periods; both resets after scan.
     - bench R17 (``test=resets``)
   * - R18
     - ``reg_rst_n`` alone can make the SPI slave repeat a transfer.
     - medium
     - No read side effects; unmapped addresses read zero.
     - bench R18 (``test=resets``)
   * - R19
     - "Uncontended" latency is undefined for several hits.
     - medium
     - One hit in one snapshot with nothing else in flight.
     - figure ``latency_cycles``
   * - R20
     - Nothing marks a frame in event mode.
     - medium
     - An empty ``link_last`` beat ends every event-mode frame.
     - bench R20 (``test=events``)
   * - R21
     - An H-tree puts taps on the macros, where Metal4 is blocked.
     - high
     - A Metal4 spine up the centre with Metal5 ribs.
     - run R1: the tree as planned, insertion 2.65 ns against 2.7 (``make clock-check``), 27 trunk nets off the trunk layers (``make trunk-check``); run R3: insertion 2.737 ns (open, one gated readout flop), 4 of 969 trunk nets over the check's allowance by 0.1 to 1.7 um (open); run R4: insertion 2.715 ns and 6 of 960 trunk nets over the allowance (open); run 29: 1.914 ns at global route; run R9 (release 1.0): insertion 1.944 ns, 905 trunk nets with 5 um off the trunk layers (``reg_clk``, within the allowance), no signal wire within the rule's 0.42 um (``make trunk-spacing``)
   * - R22
     - Clock gates were left out of the insertion budget.
     - medium
     - Each gate is the last stage and drives about four flops.
     - run R1: gates in, skew 0.42 ns against 0.6 (``make clock-check``); run R3: skew 0.673 ns in the spine region (open), clock slew 322.15 ps at the typical corner on 40 gated readout flops against 150 ps (open); run R4: 380.26 ps on 36 pins (open); run 29: gates copied next to their flops, 123.3 ps after the tree; run R9 (release 1.0): skew 0.369 ns (``make clock-check``), clock slew 114.7 ps at sign-off
   * - R23
     - Shift mode gave the register port 10 ns instead of 20 ns.
     - medium
     - Functional port budgets hold in both modes.
     - run R4, ``signoff`` timing in the shift mode: setup +16.90 ns at the slow corner (40 ns period), hold +0.075 ns at the fast corner; run R9 (release 1.0): setup +17.10 ns, hold +0.105 ns (fast) and +0.257 ns (slow, aged); the register port's budget is 20 ns in both modes (locked limits)
   * - R24
     - Macro input hold of about 1.0 ns fails against flops on the same leaf.
     - high
     - Macro clocks arrive about 0.7 ns early; delay cells for the rest.
     - run R1: macros 0.94 to 1.08 ns ahead of their channel flops; run R3: 0.74 to 0.83 ns ahead, no hold miss at a macro pin at sign-off (29 misses at the slow corner, scan-data paths inside the bank queues); run R9 (release 1.0): 0.675 to 0.779 ns ahead, no hold miss (the worst hold at the slow corner, +0.236 ns, is at a macro data pin)
   * - R25
     - ``reg_`` inputs straight into ``clk`` flops put the 20 ns budget inside the crossing bound.
     - medium
     - Every ``reg_`` input is captured on ``reg_clk`` first.
     - ``signoff`` crossings and constrained checks
   * - R26
     - 70 um channels leave no height for halos and would be 56 to 85% full.
     - medium
     - Channels of 110 to 120 um; the height sum is checked after synthesis.
     - floorplan check in CI
   * - R27
     - The platform's macro Liberty states the ``A_DOUT`` capacitance limit in the wrong unit.
     - medium
     - The flow and the sign-off use the kit library's own views.
     - ``signoff`` electrical check
   * - R28
     - A Metal5 strap pitch above about 36 um misses macro supply pins.
     - medium
     - Metal5 straps over the pin band at a finer pitch.
     - ``signoff`` grid and macros checks
   * - R29
     - The typical corner's OCV, its clock slew limit and the macros' input transition limits were missing; ``clk`` on Metal2 cannot start a Metal4 trunk.
     - low
     - Added to the timing grade; ``clk`` pin on Metal4.
     - ``signoff`` sdc and electrical checks; trunk check

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 6 30 19

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - S1
     - After a core reset, 4-bit first tags cannot show which column is oldest, so columns held 15 periods apart stay misaligned by 16 periods.
     - high
     - All columns are seeded with one common period from column 0's first tag; an unequal first tag is counted; the front-end must restart all columns together on ``rst_n``.
     - bench S1 (``test=resets``)
   * - S2
     - ``col_ready`` ignores the credit, so a new snapshot can overwrite a hit that cannot be granted.
     - high
     - ``col_ready`` with one hit left requires a credit for it in the next cycle.
     - bench S2 (``test=backpressure``)
   * - S3
     - ``reg_rst_n`` during a write clears the captured address and data while the core still sees the request, and writes zero to another register.
     - high
     - Only the request flop is reset; address, data and write flag carry no reset and load only on a new request.
     - bench S3 (``test=resets``)
   * - S4
     - ``link_last`` cannot sit on an event-mode frame's last event within the latency limit.
     - medium
     - Every event-mode frame ends with an empty ``link_last`` beat.
     - bench R20 (``test=events``)
   * - S5
     - Clearing enable ends the frame at a period that columns have already passed.
     - high
     - The frame end moves to ``min(frame_end, B + 20)``, with B the window base last given to the columns, a period that no column can have taken.
     - bench S5 (``test=registers``); merge model

Release 1.1 review
==================

The plan for release 1.1, frame numbers on the link built as a functional ECO on release 1.0's routed database, was reviewed in the same way before its RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 6 30 19

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - E1
     - Histogram frames 7, 8 and 9 back to back: the number steps at the record of pixel 1023, but no record carries it, so a lost or repeated histogram frame looks exactly like the next one, and the main mode misses the purpose of the release.
     - high
     - Record k, for k from 0 to 15, carries bit k of the number in bit 63, and the moment moves to ``[62:40]`` (at most 120 x 65,535 = 7,864,200, below 2^23).
     - top bench: histogram frames back to back and between event frames, the 16 bits put together and checked in every run where frames end, moments unchanged
   * - E2
     - Release 1.0 closed at +0.018 ns, and each ECO route re-routes about 4,700 nets with extended points (runs R8 and R9 lost 0.056 to 0.100 ns in one pass); the post-route repair only sizes cells, so with every 1.0 cell fixed no legal repair is left.
     - high
     - Two passes as in 1.0; 1.0 cells may be resized in place and their neighbours shifted where needed, each one listed; new cells go into free sites.
     - the ECO's sign-off setup at the slow corner with aged derates, and its ``[frozen]`` figures (``cells_moved``, ``cells_resized``) in the run record
   * - E3
     - The wrap needs 65,536 frames, at least 655,000 cycles, ten times the longest bench stimulus, and every bench run is repeated on netlists and mutants; bits 12 to 15 of the number would never fall and their mutants would survive.
     - medium
     - A short simulation of the formatter alone ends 65,537 frames and checks the wrap; the top bench checks consecutive numbers, the restart at 0 after ``rst_n`` and the count across mode changes.
     - the formatter simulation, seen failing once on a damaged counter; top bench runs
   * - E4
     - With placement kept, a 1.0 cell that is only re-clocked changes no kept item, and an ``except`` name that matches no change fails the check; with ``clock_tree`` kept, the new flops show as added and fail unless listed.
     - low
     - ``except`` holds exactly what the check reports for the kept set, each with its reason.
     - the ECO's ``frozen`` check in sign-off

Release 2.0 review
==================

The power plan for release 2.0, clock gates on the register groups that load rarely with 1.1's function, outline and pins, was reviewed in the same way before its RTL was written.
The review's first estimate of the saving, about 25 mW net, fell short of the first target of 162 mW, so the target was derived again from it (170 mW, the specification's Power section).

.. list-table::
   :header-rows: 1
   :widths: 5 40 6 30 19

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - P1
     - A column's buffer entries load in about 1/16 of cycles and are gated, but ``entry[0].period`` starts the level-1 node's pop choice. The gate clocks it 0.38 to 0.43 ns late (aged, slow corner), so the worst paths go from +0.018 ns to about -0.4 ns, and holding the period bits with an AND costs 0.1 ns more.
     - high
     - The period and valid bits that start the merge choices stay ungated and unheld; the row, column and code fields are gated.
     - placed timing at the slow aged corner with the gates in (trial run record), and the sign-off setup check
   * - P2
     - A node holds E1 and E2, both children are empty, and the parent pops one. With "entry free or input valid" as the enable, head 0 keeps E1 while ``filled`` shifts, so E1 is sent twice and E2 is lost.
     - high
     - An enable covers every cycle in which the group's next value changes (push, pop and shift, clear): ``filled[h] | a_valid | b_valid`` for a head, ``entry_valid[i] | flight_valid`` for a column entry. Each gated group asserts in the RTL that its value holds while its enable is low.
     - the assertions in every run of the top bench (pops with empty children, shifts on pop), and the sign-off's gate simulation and equivalence
   * - P3
     - ``aer_merge_fifo`` loads both store slots whenever the node holds two or fewer entries, pushed or not, so a gate enabled by "free" runs in nearly every cycle and only adds its own power. Counting loads hides this.
     - medium
     - A slot's enable is "free and an input valid", and the attribution counts the cycles in which each candidate enable is high, not only the loads.
     - the power attribution record, before and after the RTL change
   * - P4
     - ``sg13g2_slgcp_1``, the kit's only clock gate, reaches 150 ps of clock slew at typical at about 35 fF, and eight flops in one row (23.5 fF of pins, 134 um) give 185 to 195 ps.
     - medium
     - A gate drives four to six flops by capacitance as the last stage, or a buffered subtree; the extra gates are counted in power and cells.
     - the sign-off clock slew at typical, and the own clock check
   * - P5
     - With a buffered subtree below a gate, the net from the leaf buffer into the gate lies between the root and the last buffer level, but the flow gives the trunk rule only to nets that drive a buffer, inverter or delay cell, so it is routed freely.
     - low
     - Trunk nets are selected by what lies downstream (root to the last buffer level, gates included), in the flow and in the trunk check alike.
     - the own trunk layer, width and spacing checks on 2.0's final database
