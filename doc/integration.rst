=========================
Asternal-AER: integration
=========================

``aer_top`` is a hard block for the chip level.
It sits below the pixel array, between the column front-end on its north edge and the output serializer on its south edge, and the chip's SPI slave reaches its registers from the west.
These notes say what the chip team receives, how to read it, and what the block expects from the chip around it.
What is seen at the ports is specified in the interface note, which these notes cite by section.

Hand-off views
==============

``make handoff`` writes the views from the final routed database (the ``eco`` variant) into ``build/handoff``.
The views of release 1.0 were written by ``make handoff`` from the database of run R9, ``make signoff`` from a clean checkout, which passes sign-off.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``aer_top.gds``
     - layout, with the eight SRAMs and the standard cells merged in
   * - ``aer_top.v``
     - final netlist, flat, kit cells and the eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros
   * - ``aer_top.spef``
     - parasitics of the routed design, from the flow's own extraction at one RC corner
   * - ``aer_top.lef``
     - abstract: outline, pins, obstructions
   * - ``aer_top_slow.lib``, ``aer_top_slow_early.lib``
     - timing model at the slow corner with the aged grade, late and early clock-to-output
   * - ``aer_top_fast.lib``, ``aer_top_fast_early.lib``
     - timing model at the fast corner, late and early clock-to-output
   * - ``aer_top_func.sdc``, ``aer_top_shift.sdc``
     - constraints of each mode as the block was signed off
   * - ``aer_top.pins``
     - pin order: one line a pin with side, layer, position and column
   * - ``aer_top_setup.tcl``
     - technology set-up: kit and libraries, one corner, the timing grade, limits, clock routing rule, layers
   * - ``model_check.txt``
     - the timing model's port arcs against the block's own routed timing

Figures of release 1.0
----------------------

``scripts/handoff/view_figures.py`` reads the LEF, the pin order, the four timing models, the SDC, the set-up script and the model check of one ``make handoff`` and prints the table below, which is included here as it printed it.
It stops on a missing view or a line that it cannot read.

.. include:: handoff_figures_r9.rst

Abstract
--------

The abstract holds the outline (the fixed 5:2 die that the specification derives), every signal pin with its layer, the supply straps, and obstructions on Metal1 to TopMetal1 over the whole outline.
Each obstruction leaves a clearance of the layer's minimum spacing around the pins of that layer, so the chip's wires reach a signal pin from outside the edge and its vias land on a supply strap.
Nothing is on TopMetal2.
Signal pins are centred on the die edge, so each extends beyond the outline by half its depth, as in the GDS.
``make handoff`` holds the LEF that it writes to these rules (``scripts/handoff/check_lef.py``) and stops if one fails.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - the column port, 54 pins a column, column 0 at the west end, each column inside its own 1/32 of the edge
     - Metal4
   * - south
     - ``clk`` at the centre, the output link and ``rst_n`` to either side
     - Metal4
   * - west
     - the register port, from the top of the edge down, above the SRAM stack
     - Metal3
   * - east
     - the test port, from the top of the edge down, above the SRAM stack
     - Metal3

``aer_top.pins`` is written from the database in that order: north from west to east, south from west to east, then west and east from the top down.
For each north pin it gives the column whose slice holds it, and the script stops if a pin lies outside the slice of the column that its bit belongs to.

Timing model
------------

The models are written with ``write_timing_model`` from the routed database with propagated clocks, one corner loaded in each session, from the functional SDC without a driving cell on ``clk`` and ``reg_clk``.
Their arcs therefore start at the clock pins and carry the block's own insertion delay.
``write_timing_model`` leaves the derates out, so each arc is timed again with the block's grade, outputs at two loads, and the model takes that timing (``scripts/handoff/grade_model.py``).
One Liberty table cannot hold both the late and the early delay of an arc, so each corner has two files.
A top reads them as the block was closed, one corner a session:

.. code-block:: tcl

   read_liberty -corner slow -max aer_top_slow.lib
   read_liberty -corner slow -min aer_top_slow_early.lib

``aer_top_setup.tcl`` does this for the corner named in ``aer_top_corner``, and sets a derate of 1.0 on the model's cell so that the grade is not applied to it twice.
Time the model with propagated clocks.
With ideal clocks OpenSTA takes the model's insertion delay out of its arcs, so a port then looks about one insertion delay faster than it is.

- Input pins have setup and hold arcs to their clock pin.
  They are scalars, taken at the input slew of the SDC's port driver (``sg13g2_buf_4``).
- Output pins have a clock-to-output table over the load.
- ``clk`` and ``reg_clk`` carry the earliest and latest insertion to any sink, the SRAM clock pins included.
- ``rst_n`` and ``reg_rst_n`` have recovery arcs (as setup) against their clock pins.
  The block's own sign-off bounds the release by one period of the clock it resets, without latency.

``make handoff`` checks the model against the block's own routed timing for a few pins of each interface at both corners, with a 20 fF load, and stops if an arc differs by more than 10 ps.
The differences of each release are in its table of figures, and a few arcs of each interface in ``runs/handoff.rst``.

Constraints
-----------

``aer_top_func.sdc`` and ``aer_top_shift.sdc`` are the sign-off constraints as OpenSTA read them on the routed design, written back flat by ``write_sdc``.
They hold the clocks ``clk`` and ``reg_clk`` with their uncertainty, propagated, the case analysis of the mode, the port budgets, drivers and loads, the transition and fanout limits, and the timing exceptions, whose reasons are written in ``constraints/``.
The flow's own settings (``scan_en`` left free for hold repair) are left out, and so are the derates, which go with the corner in ``aer_top_setup.tcl``.
Neither file has a driving cell on a clock port, because the chip's tree drives those pins.

Each port budget counts from the mean clock arrival at the block's registers.
The SDC expresses this with ``-reference_pin`` on the register clock pin nearest that mean at both corners, so it needs the netlist.
At the chip level the model replaces that reference: its arcs already hold the insertion delay from the pin.

Technology set-up
-----------------

``aer_top_setup.tcl`` is written from the block's constraints and flow settings, so it holds the grade that the block was closed with.

- Kit: IHP SG13G2, the platform's technology and cell LEF, the SRAM's LEF and Liberty from the kit's own library folder.
- Corners: slow (``slow_1p08V_125C``, SRAM ``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``), one a session.
- Grade: at the slow corner 5% OCV with 6% aging on data and launch clock cells and 3% less on capture clock cells, at the fast corner 5% OCV, and 5% on nets at both.
- Limits (``aer_top_limits``, once the clocks exist): transition on data and on clock paths, and fanout, with the values in the table of figures.
- Clock routing rule (``aer_top_clock_rule``): ``clock_trunk``, twice the minimum width and spacing on Metal4 and Metal5, for every clock net from the root to the last buffer level.
- Layers: the block uses Metal1 to TopMetal1, with its supply pins on TopMetal1. TopMetal2 over the block belongs to the chip.

Clock
=====

``clk`` comes from the chip's clock pad buffer, which also drives the front-end and serializer trees.
The block's tree starts at its ``clk`` pin, at the centre of the south edge on Metal4.
The three trees share the path from the pad buffer to the point where they split, so only the part after the split has to be balanced.

The front-end and serializer meet the block at port registers whose budgets (``col_`` and ``link_`` pins) count from the block's mean register arrival.
Their own trees must therefore reach their port registers at about the block's mean insertion, and any difference is taken from the budget that the neighbour has outside the block.
The block takes up to 2.7 ns of insertion from its pin, with a skew of at most 0.6 ns over its registers, and its port registers lie within 0.5 ns of its mean at every corner.

.. list-table::
   :header-rows: 1

   * - figure, ``clk``
     - limit
     - value
     - run
   * - insertion, latest register, slow corner, aged
     - 2.7 ns
     - 1.944 ns
     - R9, ``make clock-check``, routed parasitics (the flow's SPEF)
   * - mean register arrival, slow corner, aged
     - -
     - 1.787 ns
     - R9, ``make clock-check``
   * - skew over the registers
     - 0.6 ns
     - 0.369 ns
     - R9, ``make clock-check``
   * - SRAM clock ahead of its channel registers
     - about 0.7 ns
     - 0.675 to 0.779 ns
     - R9, ``make clock-check``
   * - mean register arrival at sign-off, slow / fast
     - -
     - 1.698 ns / 0.759 ns
     - R9, ``signoff``, extracted parasitics
   * - port registers from the mean, slow corner
     - 0.5 ns
     - 0.129 ns
     - R9, ``signoff``

The chip's tree must allow for the latency that the model of the delivered database gives, which the table of figures of each release lists by corner.
``reg_clk`` has its own small tree on the west side, with 0.448 ns of mean insertion and 0.014 ns of skew over its 71 registers (R9, ``make clock-check``).

Supply
======

The block's supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS``.
They stand in pairs, each ``VSS`` strap a little west of its ``VDD`` strap, repeat at one pitch across the width and run over the height of the core.
Their count, width, pitch and span are in the table of figures of each release.
Below them the block's grid has Metal1 rails and Metal5 straps, which also cross the SRAMs' Metal4 supply pins.
The chip's grid joins the block on TopMetal2: horizontal TopMetal2 straps over the block, connected to each TopMetal1 strap by TopVia2 at every crossing (in OpenROAD, a macro grid for ``aer_top`` with ``add_pdn_connect -layers {TopMetal1 TopMetal2}``).
The block routes nothing on TopMetal2.

Static IR drop
--------------

The limit is 3% on each rail for the chip as a whole, and the drops of the levels add.
The block's own share was measured with an ideal supply at each of its TopMetal1 straps, at 190.3 mW (typical corner, sustained workload):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 1.2 V
     - run
   * - ``VDD``
     - 1.06 mV
     - 0.088%
     - R9, ``signoff``
   * - ``VSS``
     - 1.31 mV
     - 0.109%
     - R9, ``signoff``

The chip's grid, from the pads to the block's straps, may therefore take up to 2.89% on each rail.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port.
Both are asserted asynchronously and released through a two-flop synchronizer in their own clock domain, so the release need not be timed to either clock.
Each must be held low for at least 120 ns (three ``reg_clk`` periods), and that length counts edges of both clocks, so both must run during the reset.
Either reset can be asserted alone, or both together.
The interface note sets no order between them, and the bench asserts each alone and both at once at that length.

- While ``rst_n`` is low no port accepts a transfer, and the register side of the handshake is cleared as well.
- After ``rst_n`` is released the block clears its histograms for 512 cycles, and ``col_ready`` stays low until that pass ends.
- The front-end must drop the snapshots that it holds and restart all 32 columns from one common tag whenever ``rst_n`` is asserted.
- While ``reg_rst_n`` alone is low the core keeps running, and a register transfer that it cuts can be repeated.
- After scan, both resets must be asserted for their minimum length before functional use.

The interface note gives the derivation of the minimum length and the behaviour of each port during a reset (section "Clocks and resets").

Ports
=====

Column port
-----------

Each column takes a snapshot (``col_valid``, ``col_hits``, ``col_tag``) at an edge where ``col_valid`` and ``col_ready`` are both high, and the front-end holds the snapshot stable until it is taken.
The block then grants one pending row a cycle on ``col_grant_valid`` and ``col_grant_row``.
For a grant launched at edge N the front-end drives the pixel's code on ``col_code`` after edge N+1, and the block captures it at edge N+2.
The front-end cannot stall this loop, and the block grants only when it has room for the code.
The block numbers the laser periods itself and counts tags that differ in ``TAG_ERRORS``.
A frame ends only when every column has taken every period before its end.
The front-end must keep presenting a snapshot for each laser period in every column until ``STATUS[2]`` reads 0, which after enable is cleared takes up to 20 periods.
See the interface note, section "Column port (north edge)", with "Snapshots", "Grants and codes", "Period numbers and tags" and "Admission and ordering".

Output link and frame end
-------------------------

A beat moves at every edge where ``link_valid`` and ``link_ready`` are both high, and ``link_ready`` may stay low for any time without loss.
``link_last`` marks the last beat of each frame.
In event mode that is a beat with no valid event, after every event of the frame, and a frame without events is that beat alone.
In histogram mode it is the record of pixel 1023.
See the interface note, sections "Output link (south edge)", "Event beats", "Histogram records" and "Frames".

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.
The SPI slave raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises, then lowers ``reg_req``, and the block lowers ``reg_ack``.
Read data is valid and held while ``reg_ack`` is high.
An access takes about three ``reg_clk`` cycles each way, and no register has a side effect on read.
See the interface note, sections "Register port (west edge)", "Registers" and "Requests that meet".

Test
====

- Nine scan chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on ``clk``, ``scan_in[8]`` and ``scan_out[8]`` on ``reg_clk``.
- ``scan_en`` enables shift and the clock gates' test enable, and ``scan_mode`` bypasses the reset synchronizers and disables the SRAMs.
- Shift runs at 25 MHz on both clocks, with ``aer_top_shift.sdc``.
- In functional use ``scan_en`` and ``scan_mode`` are held low.

See the interface note, section "Test port (east edge)".

Release 1.1
===========

Release 1.1 numbers the frames on the output link, so that the serializer and the host can see a lost or repeated frame without a register read.
It is made as an ECO on release 1.0's routed database, and no port changes: names, widths, directions, edges, layers and the pin order stay those of 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - end-of-frame beat, event mode, ``link_data[15:0]``
     - zero
     - the number of the frame that the beat ends
   * - histogram record k of a frame, k from 0 to 15, ``link_data[63]``
     - zero (top bit of the moment)
     - bit k of the frame's number
   * - moment field of a record
     - ``[63:40]``, 24 bits
     - ``[62:40]``, 23 bits, the same values
   * - ``ID``
     - 0x41455201
     - 0x41455202

The frame number counts the frames that end, in either mode, from 0 after ``rst_n`` is released, and wraps from 65,535 to 0.
``reg_rst_n`` alone and ``COUNTER_CLEAR`` leave it unchanged.
Records 16 to 1023 and every event beat are as in 1.0.
The interface note gives the full description.

The hand-off views of 1.1 were built at commit 77b876d by ``make handoff-frame-number`` from the ECO's database of run R11, the ``make signoff`` of release 1.1 from a clean checkout (``runs/frame_number.rst``), and ``make handoff`` at that commit writes those of 1.0.
They equal the views of run R10 but for the dates in the GDS and the SPEF.
The LEF check passed and the model check found a largest difference of 0.001 ns.
The same target built them again from the database of run R12, on which release 1.1 is declared; the LEF check passed, the model check found 0.002 ns (slow) and 0.001 ns (fast) at most, and the figures below are unchanged.
The outline, pins, pin order and supply straps are those of 1.0.
The latest ``clk`` sink in the timing model is 1 ps later than in 1.0 at the slow corner and 36 ps later at the fast corner. The project's clock check names a new flop of the frame number as the latest sink at the slow corner (``u_formatter.frame_number[12]``, 1.945 ns against 1.944 ns in 1.0).
Scan chain 2 holds the 22 new flops at its end, 1,944 flops in all, and the other chains are those of 1.0.

.. include:: handoff_figures_r11.rst
