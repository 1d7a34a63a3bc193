=========================
Asternal-AER: interface
=========================

This note specifies everything that is seen at the ports and registers of ``aer_top`` in releases 1.1 and 2.0.
Release 2.0 has release 1.1's ports, registers and function, and differs only inside the block, in its clock gating.
It is written to verify from. Where two requests can meet on one address or resource,
it gives the outcome, or says that the order is free.
Release 1.1 numbers the frames on the link, and the last section lists what differs from release 1.0.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 115 MHz (8.695 ns), from the chip's clock pad buffer
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``
   * - ``reg_clk``
     - register port clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - register port reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``reg_clk``

Each reset must be held low for at least three ``reg_clk`` periods (120 ns), alone or together with the other.
The longest path that a reset must clear is a two-flop synchronizer of the register handshake on ``reg_clk``.
Two ``reg_clk`` edges load the reset value through it, and the third period covers an edge that falls just after the assertion.
Three periods also span more than thirteen ``clk`` periods, which clears every ``clk`` synchronizer and pipeline stage.

While ``rst_n`` is low, no port accepts a transfer.
``col_ready``, ``col_grant_valid`` and ``link_valid`` are low, and ``reg_ack`` does not rise, not even for a handshake that began before the reset.
The register side of the handshake is cleared by ``rst_n`` as well.
A request that is held across the reset is served after it, on the reset state.

While ``reg_rst_n`` alone is low, the core keeps running, acquisition and readout go on, and the register port does not acknowledge.
``reg_rst_n`` resets only the register port's handshake and leaves the settings, counters and frame results as they are.
A transfer cut by ``reg_rst_n`` can be repeated by the SPI slave, because no register has a side effect on read and a repeated write leaves the same state, except that a repeated ``COUNTER_CLEAR`` also clears what was counted since the first.
A write that is in flight when ``reg_rst_n`` falls is either performed in full or not at all, and never writes another register.

After ``rst_n`` is released, the block writes zero to every histogram word (512 cycles).
``col_ready`` stays low until this clear pass has ended.

Column port (north edge)
========================

Column ``c`` (0 to 31, west to east) uses the slices listed below.
Pixel index ``p = 32 x row + column``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - column c
     - meaning
   * - ``col_valid``
     - in
     - 32
     - ``[c]``
     - a snapshot is presented
   * - ``col_ready``
     - out
     - 32
     - ``[c]``
     - the block takes the snapshot at this edge if ``col_valid`` is high; from a flop
   * - ``col_hits``
     - in
     - 1024
     - ``[32c+31:32c]``
     - hit vector of one laser period, bit r is row r
   * - ``col_tag``
     - in
     - 128
     - ``[4c+3:4c]``
     - period tag, counts up by one per snapshot
   * - ``col_grant_valid``
     - out
     - 32
     - ``[c]``
     - a row grant; from a flop
   * - ``col_grant_row``
     - out
     - 160
     - ``[5c+4:5c]``
     - granted row; from a flop
   * - ``col_code``
     - in
     - 320
     - ``[10c+9:10c]``
     - time code of the granted pixel

Snapshots
---------

A snapshot is taken at a rising edge of ``clk`` where ``col_valid[c]`` and ``col_ready[c]`` are both high.
The front-end holds ``col_valid``, ``col_hits`` and ``col_tag`` stable until the snapshot is taken.
``col_ready`` may be high while ``col_valid`` is low, and the front-end may not rely on it staying high.
A column accepts one snapshot per cycle while each holds at most one hit.
A snapshot with more hits is held until at most one of its hits is left.
An empty snapshot is retired in the cycle it is taken.

Grants and codes
----------------

Each cycle a column with pending hits grants its lowest pending row.
The grant is on ``col_grant_valid``/``col_grant_row`` for exactly one cycle.
For a grant that is launched at edge N, the front-end drives the pixel's code on ``col_code`` after edge N+1, and the block captures it at edge N+2.
``col_code`` is don't-care in every other cycle.
A column can grant once per cycle, and it grants only when it has room for the code that will return, so the front-end is never stalled.
Every hit of a snapshot is granted exactly once, and the rows of one snapshot are granted in increasing order.
The code is the time of arrival of the first photon in the pixel during the laser period, in units of the converter's step.
Bin = ``code[9:6]``.

Period numbers and tags
-----------------------

The block numbers the laser periods itself.
After each core reset and clear pass, no column takes a snapshot until all 32 ``col_valid`` are high in one cycle.
The tag of column 0 in that cycle seeds a common period number for all columns, whose low four bits equal that tag.
Each taken snapshot advances its column's period number by one.
The expected tag of a snapshot is the low four bits of its period number.
A snapshot whose tag differs from the expected one is counted in ``TAG_ERRORS`` and is taken as the expected period anyway.
A first snapshot whose tag differs from column 0's is counted in the same way.

The front-end must restart all columns from one common tag whenever ``rst_n`` is asserted, and drop the snapshots it holds (see the integration notes).
A front-end that does not is seen in ``TAG_ERRORS``.

Admission and ordering
----------------------

A column can take a period up to 20 after the newest period of the slowest column.
A column does not take a snapshot of a period that lies 20 or more periods after the oldest period still in the block, or at or after the end of the running frame.
``col_ready`` is low while no frame is running and during the drain and readout of a histogram frame.

Output link (south edge)
========================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``link_data``
     - out
     - 64
     - one beat
   * - ``link_valid``
     - out
     - 1
     - a beat is presented; from a flop
   * - ``link_last``
     - out
     - 1
     - the beat ends a frame; from a flop
   * - ``link_ready``
     - in
     - 1
     - the serializer takes the beat at this edge

A beat moves at every edge where ``link_valid`` and ``link_ready`` are both high.
While ``link_valid`` is high and ``link_ready`` is low, ``link_data`` and ``link_last`` are held.
The link moves one beat per cycle while ``link_ready`` is high.
No event or record is lost under backpressure of any length.

Event beats
-----------

In event mode, each beat holds up to two events.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:50]``
     - zero
   * - ``[49]``
     - event 1 valid
   * - ``[48:25]``
     - event 1: tag ``[48:45]``, column ``[44:40]``, row ``[39:35]``, code ``[34:25]``
   * - ``[24]``
     - event 0 valid
   * - ``[23:0]``
     - event 0: tag ``[23:20]``, column ``[19:15]``, row ``[14:10]``, code ``[9:0]``

Event 1 is valid only if event 0 is.
Event 0 is never newer than event 1.
The formatter does not wait for a second event, so a beat with one event is normal.
Events leave in period order.
The order of events within one period is free.
Each frame ends with exactly one beat that holds no valid event and has ``link_last`` high, after every event of the frame.
A frame without events is sent as that beat alone.
This end-of-frame beat carries the frame's own number.

.. list-table::
   :header-rows: 1

   * - bits
     - field of the end-of-frame beat
   * - ``[63:16]``
     - zero (bits 24 and 49 included)
   * - ``[15:0]``
     - frame number

Histogram records
-----------------

In histogram mode, each frame is sent as 1,024 records, one per pixel, in pixel order 0 to 1023.
``link_last`` is high on the record of pixel 1023.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63]``
     - frame number bit k in the record of pixel k, for k from 0 to 15; zero in the records of pixels 16 to 1023
   * - ``[62:40]``
     - moment: sum over bins of bin index times count, 23 bits
   * - ``[39:20]``
     - late: sum of the counts of bins at or above ``BIN_BOUNDARY``, 20 bits
   * - ``[19:0]``
     - early: sum of the counts of bins below ``BIN_BOUNDARY``, 20 bits

Each bin counts to 65,535 and then saturates.
Early plus late is the pixel's photon count.
The moment is at most 120 x 65,535 = 7,864,200, which is below 2^23, so 23 bits hold every value.
The frame's number is put together from bit 63 of its first 16 records, least significant bit first.
A frame's histogram is cleared as it is read, so the next frame starts from zero.

Frames
======

A frame is ``FRAME_LENGTH`` consecutive laser periods.
The first frame after enable starts at the oldest period that no column has taken yet.
If enable is set before the seed, the first frame starts at the seed, and ``STATUS[0]`` and ``STATUS[2]`` stay low until then.
When every event of the frame's periods has been merged, the frame ends.
In event mode the empty ``link_last`` beat follows.
With ``link_ready`` high it is on the link at most 12 cycles after the last snapshot of the frame's periods is taken, or at most 4 cycles after the frame's last event beat where that is later.
In histogram mode the block waits until the last increment is written, then sends the 1,024 records, which take 1,024 cycles while ``link_ready`` stays high.
The next frame starts with the following period, so no period is lost between frames while enable stays set.
Snapshots are not taken between the end of a histogram frame and the end of its readout.
In histogram mode the next frame starts when the last record has been formed.

Mode, frame length, bin boundary and enable take effect at the next frame start.
A write in the same cycle as a frame start takes effect at the start after it.
The one exception is a write that clears enable during a frame.
Where the frame's end lies further out, it moves the end to 20 periods after the base of the admission window that the columns were last given, which is the oldest period still in the block one cycle before.
No column can have taken that period, and the frame is then read out or closed as usual.
No new frame starts while enable is clear.

A frame cut by ``rst_n`` is lost, and the clear pass removes its histogram.
Its beats that already moved get no end-of-frame beat, so the receiver drops the beats after the last ``link_last`` beat when ``rst_n`` is asserted.

Frame numbers
-------------

Every frame that ends gets a 16-bit number, in both modes.
The number is carried by the frame's own beats: the end-of-frame beat in event mode, and bit 63 of records 0 to 15 in histogram mode.

- The first frame that ends after ``rst_n`` is released is frame 0.
- Each later frame is numbered one more than the frame before it on the link, and 65,535 is followed by 0.
- The count runs on across mode changes, so a histogram frame that follows event frame 41 is frame 42.
- A frame that ends early because enable was cleared is numbered like any other.
- ``rst_n`` restarts the count at 0. A frame cut by ``rst_n`` has no number.
- ``reg_rst_n`` alone and ``COUNTER_CLEAR`` do not change the count.
- A frame's beats keep their number under backpressure of any length, also while beats of several frames wait for ``link_ready``.

The number is not readable through the register port.
It is independent of ``FRAMES``, which ``COUNTER_CLEAR`` clears and which saturates instead of wrapping.
A host that sees two frames in a row whose numbers differ by other than one (modulo 65,536) has lost or repeated frames on the link, unless ``rst_n`` came between them.

Register port (west edge)
=========================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - the request is a write
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge; from a flop
   * - ``reg_rdata``
     - out
     - 32
     - read data; from flops, valid and held while ``reg_ack`` is high

All port signals are sampled and driven on ``reg_clk``.
The SPI slave raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
It then lowers ``reg_req``, and the block lowers ``reg_ack``.
A new request may start once ``reg_ack`` is low.
An access takes about three ``reg_clk`` cycles each way.
A read returns the value at one ``clk`` edge during the access, so a counter that is counting is never read torn.

Registers
---------

Word addresses.
An unmapped address reads zero, ignores writes and is acknowledged.
Write data bits above a register's fields are ignored and read back as zero, so bits 31 to 24 of ``reg_wdata`` are never used, since no register is wider than 24 bits.
No register has a side effect on read.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41455202
     - constant: "AER" in [31:8], the block revision in [7:0] (0x02 in releases 1.1 and 2.0)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] enable, [1] mode (0 histogram, 1 event)
   * - 0x02
     - ``FRAME_LENGTH``
     - RW
     - 1000
     - [23:0] laser periods per frame; 0 acts as 1
   * - 0x03
     - ``BIN_BOUNDARY``
     - RW
     - 8
     - [4:0] first late bin, 0 to 16; larger values act as 16
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - [0] active enable, [1] active mode, [2] acquiring, [3] draining or reading out, [4] clear pass running, [5] seeded
   * - 0x05
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - writing 1 to [0] clears the counters 0x08 to 0x0D; reads zero
   * - 0x08
     - ``EVENTS``
     - RO
     - 0
     - events merged, in both modes
   * - 0x09
     - ``FRAMES``
     - RO
     - 0
     - frames completed, each counted when its end-of-frame beat (event mode) or its last record (histogram mode) has been formed, which can be well before that beat moves while ``link_ready`` is low
   * - 0x0A
     - ``BANK_STALLS``
     - RO
     - 0
     - cycles in which merged events were held back for lack of room in a bank queue
   * - 0x0B
     - ``LINK_STALLS``
     - RO
     - 0
     - cycles with ``link_valid`` high and ``link_ready`` low
   * - 0x0C
     - ``SATURATED``
     - RO
     - 0
     - bin increments lost to saturation at 65,535
   * - 0x0D
     - ``TAG_ERRORS``
     - RO
     - 0
     - snapshots whose tag differed from the expected one
   * - 0x10
     - ``FRAME_PHOTONS``
     - RO
     - 0
     - photon count of the last histogram frame, saturating
   * - 0x11
     - ``FRAME_MOMENT_LOW``
     - RO
     - 0
     - bits [31:0] of the last histogram frame's moment total
   * - 0x12
     - ``FRAME_MOMENT_HIGH``
     - RO
     - 0
     - bits [39:32] of the same total, in [7:0]

A read of a setting returns the value last written, which may not be active yet.
``STATUS`` gives the active mode and enable.
Counters are 32 bits wide and saturate.
A counter clear in the same cycle as an increment leaves the counter at zero.
``FRAME_PHOTONS`` and the moment total are loaded together when a histogram frame's last record has been formed, so a read between the two halves of the moment can see two frames only if a frame ends between the two reads.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two events on one bank in one cycle
     - both are queued; the order of their increments is free and the result is the same
   * - two events on one histogram word in a row
     - both counts are added; a bin never loses a count below 65,535
   * - an event on a bin at 65,535
     - the bin stays at 65,535 and ``SATURATED`` counts one
   * - a register write in the same cycle as a frame start
     - the write acts at the following frame start
   * - clearing enable during a frame
     - the frame ends early and is read out; no later frame starts
   * - a counter cleared while it counts
     - the counter reads zero after the clear; the increment of that cycle is lost
   * - a read of a setting not yet active
     - returns the written value; ``STATUS`` shows the active one
   * - an unmapped address
     - reads zero, writes are ignored, acknowledged as usual
   * - a request during ``rst_n`` or ``reg_rst_n``
     - not acknowledged until both are released; then served, on the reset state after ``rst_n``
   * - ``COUNTER_CLEAR`` or ``reg_rst_n`` while frames end
     - the link's frame numbers run on without a gap
   * - a mode change while beats of the last frame wait for ``link_ready``
     - every beat keeps the format and the number of its own frame

Test port (east edge)
=====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: both reset synchronizers are bypassed and the SRAMs are disabled
   * - ``scan_in``
     - in
     - 9
     - chain inputs: [7:0] on ``clk``, [8] on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs, same order

In functional use ``scan_en`` and ``scan_mode`` are low.
After scan, both resets must be asserted for their minimum length before functional use.

Changes from release 1.0
========================

Release 1.1 numbers the frames on the link, so that the serializer and the host can see a lost or repeated frame from the link alone, without a register read.
In release 1.0 only ``FRAMES`` counted frames, and a read of it through the register port cannot be tied to a given frame on the link.
Ports, pins, timing, credits, latency, event beats and the early and late fields of a record are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - end-of-frame beat in event mode, ``[15:0]``
     - zero
     - the frame number
   * - record bit 63 in histogram mode
     - top bit of a 24-bit moment, zero in every record
     - frame number bit k in record k (k from 0 to 15), zero in records 16 to 1023
   * - moment field
     - ``[63:40]``, 24 bits
     - ``[62:40]``, 23 bits, the same values
   * - ``ID``
     - 0x41455201
     - 0x41455202

A host written for release 1.0 that reads the moment as ``[63:40]`` must drop bit 63, or it sees the frame number's bits in the moment of pixels 0 to 15.
