Metal2 markers of run R4
========================

Run R4 (``make signoff`` of commit 2d45d26) is the first routed run checked with the kit's main DRC rules alone.
The drc check read the GDS of the routed ECO stage and found seven markers, all on Metal2.
Earlier routed runs (R1, R3) had no marker in the main rules, and the router reported no violation at the end of the ECO's detailed route.

.. list-table::
   :header-rows: 1

   * - rule
     - place (um)
     - net
     - cells at the spot
   * - M2.a (width 0.2 um), 2 edge pairs
     - 24.72 to 24.89, 820.63 to 820.87
     - ``net3879``
     - SRAM pin ``A_DIN[1]`` of ``g_channel[1].u_channel.u_bank_g1``, 2.7 um north
   * - M2.b (space or notch 0.21 um)
     - 2779.78, 1187.44 to 1187.62
     - ``net15642``
     - none, a routing run between two Via2
   * - M2.b
     - 2788.90, 1249.72 to 1249.78
     - ``g_tree[3].u_tree.g_first[0].u_node.u_choice/_006_``
     - pin A of ``u_choice/_191_`` (nand3)
   * - M2.b
     - 3059.12 to 3059.15, 1030.83 to 1031.00
     - ``net13296``
     - pin A1 of ``_244773_`` (o21ai)
   * - M2.b
     - 3041.86, 1416.04 to 1416.10
     - ``_008458_``
     - pin A of ``_296190_`` (nand3)
   * - M2.b
     - 3513.70, 1259.26 to 1259.44
     - ``_221413_``
     - pin A of ``_289636_`` (nor2)

Every cell at these spots sits in the same place with the same master in the base route.
None of them was added or moved by the ECO (hold buffers, repair buffers or antenna diodes).
No port is near the west spot, which lies at a macro pin.

Cause
-----

The five M2.b markers are notches inside one net.
The router moved a short run of Metal2 off its track by 5 nm (25 nm at 3059.1 um) and back again, for example in ``net15642``::

    Via3_XY ( 2779680 * ) Via2_YX ( * 1187340 ) ( 2779675 * ) ( * 1187760 ) ( 2779680 * ) Via2_YX

The shifted run ends next to a Via2 landing, which is 0.21 um wide on the track.
The edge between the wire below and the landing steps in by 5 nm for 0.175 um, and the deck measures that as a notch of 0.175 um against 0.21.
The M2.a marker is a wrong-way corner on the way to the SRAM pin, where the route ends, whose centre (24.74 um) is 20 nm off the Metal2 track.
The vertical run ends with no extension at 820.8 um and the horizontal run starts at the track with no extension, so the two wires overlap by only 0.1 um and the corner is 0.14 um across.
In the base route the same turn starts 0.1 um further west and fills the corner.

The kit's technology LEF gives the router Metal2's width, spacing table and area, but no notch or minimum-step rule, and the router does not measure width across a corner.
It therefore sees none of these shapes as a violation, which is why it reported zero.
Such jogs are common in every route: on the two routed DEFs of R4 a simple count finds 2,814 wrong-way steps under 0.2 um on 2,005 nets of the ECO route and 5,747 on 4,130 nets of the base route.
Only the few that end next to a wider same-net shape become markers.
The ECO's full reroute (every signal wire removed and routed again) drew a new set of these shapes, and seven of them landed badly.
R1 and R3 had no marker, and R4's base route is clean at the seven spots (the whole base GDS was not checked).
We therefore read the count as chance in each full route, not as a fault of the ECO's repair.

Clip check
----------

We cut a 20 um square around each marker from the checked GDS of the ECO and from the base GDS of R4, flattened it and ran the kit's deck on it with the sign-off command's options (main rules, back end).

.. list-table::
   :header-rows: 1

   * - spot
     - base clip
     - ECO clip
     - patched copy of the ECO database
   * - 24.8, 820.8
     - clean
     - 2 M2.a
     - clean
   * - 2779.8, 1187.5
     - clean
     - 1 M2.b
     - clean
   * - 2788.9, 1249.8
     - clean
     - 1 M2.b
     - clean
   * - 3059.1, 1030.9
     - clean
     - 1 M2.b
     - clean
   * - 3041.9, 1416.1
     - clean
     - 1 M2.b
     - clean
   * - 3513.7, 1259.4
     - clean
     - 1 M2.b
     - clean

Markers on the cut lines of a clip (width, via and enclosure rules on shapes that the cut leaves short) are left out of the table, since they come from the clip itself.
A clip does not show density, antenna or any rule that reaches past its 10 um margin, and the base GDS still holds the SRAM layout, which the checked GDS of the sign-off does not.
For the last column we copied R4's ``eco/6_final.odb``, added a 0.2 um Metal2 rectangle on the track over each shifted run (and the missing corner square at the SRAM pin) to the net's own wire with ``dbWireEncoder append`` and ``addRect``, wrote the DEF (the patch appears as ``RECT``) and streamed it with the flow's own GDS script.
The same clips of that GDS are clean away from the cut lines, so the shapes are the whole cause and the patch makes no new marker within 10 um.
Adding the same rectangles to the clips alone gave the same result.

Fix
---

A new full route does not remove the cause, so the fix belongs after the ECO's last detailed route in ``flow/eco.tcl``, on the routed database.
The patch step we propose finds every Metal2 run that the router shifted off its track by less than the wire width and then put back, and every zero-extension corner, and adds the on-track rectangle to the net's wire, as in the clip check.
The rectangle must be added only where it keeps 0.21 um to every other net's shape, because some shifts are made to clear a neighbour.
A net where that fails has its wire removed and is routed again in the same session, since the router reads its own wires back wrongly from a saved database (see ``flow/eco.tcl``).
The same step serves the base route, which has the same kind of jog.

Not done
--------

- The patch step is not written into the flow.
  The rectangles on the copy of R4's database were placed by hand at the seven known spots, so they show the repair, not a step that finds the spots by itself.
- The patched copy was checked in the seven clips only, not by the full deck over the die, and neither LVS nor the rest of the sign-off was run on it.
- Run R5 had not reached detailed routing's end when this note was written, so its markers are not known.
- The kit's extra rules are not run (see the sign-off configuration), so this note covers the main rules only.
