=========================
Asternal-AER: integration
=========================

These notes are for the chip team that places ``aer_top`` between the pixel array's column front-end and the output serializer.

Neighbours
==========

Column front-end (north)
------------------------

- The front-end shares the core reset.
  Whenever ``rst_n`` is asserted it must drop the snapshots it holds and restart all 32 columns from one common tag.
  The block seeds its period numbers from column 0's first tag after each reset, and counts any other first tag as a tag error.
- It holds ``col_valid``, ``col_hits`` and ``col_tag`` stable until the snapshot is taken.
- It answers every grant with the pixel's code in the cycle after it samples the grant, and cannot be stalled.
- Its pins are in column order, column 0 at the west end, each column's 54 pins inside its own 1/32 of the north edge.
- Budget: 3.5 ns input and output delay on every ``col_`` pin, counted from the mean clock arrival at the block's registers.

Output serializer (south)
-------------------------

- It takes a beat at every edge with ``link_valid`` and ``link_ready`` high.
  ``link_ready`` may stay low for any length of time.
- It finds frames by ``link_last``: in event mode an empty beat closes every frame, in histogram mode the record of pixel 1023.
- Budget: 3.9 ns each way on the ``link_`` pins.

SPI slave (west)
----------------

- Four-phase handshake on ``reg_clk`` (25 MHz), 20 ns each way on the ``reg_`` pins.
- A transfer cut by ``reg_rst_n`` can be repeated, since no register has a side effect on read.

Clocks and resets
=================

- ``clk`` comes from the chip's clock pad buffer, which also feeds the front-end and serializer trees.
  The block's insertion delay from its ``clk`` pin is at most 2.7 ns, so the three trees can be balanced at the shared root.
- ``reg_clk`` is asynchronous to ``clk``.
- Each reset must be held for at least 120 ns (three ``reg_clk`` periods).
  After scan, both resets are asserted for that length before functional use.

Physical
========

- Outline: a 5:2 rectangle as wide as the pixel array above it.
- Layers: Metal1 to TopMetal1. TopMetal2 belongs to the chip and the block leaves it empty.
- Supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``.
  The static IR-drop budget of 3% per rail is shared between the block and the chip grid, so the chip grid's own drop to the block's pins must be added to the block's figure.
- ``clk`` is on Metal4 at the centre of the south edge.

Test
====

- Nine scan chains: ``scan_in[7:0]``/``scan_out[7:0]`` on ``clk``, ``scan_in[8]``/``scan_out[8]`` on ``reg_clk``.
- ``scan_en`` enables shift and the clock gates' test enable; ``scan_mode`` bypasses the reset synchronizers and disables the SRAMs.
- Shift runs at 25 MHz on both clocks.

Hand-off views
==============

The block is delivered as GDS, an abstract LEF, a Liberty timing model that carries the ``clk`` pin's insertion delay, the gate-level netlist, SPEF, the SDC of each mode, the pin order and the technology set-up script.
They are written from the routed database, which the flow does not reach yet.
