Clock tree on the frozen RTL
============================

The clock tree of ``aer_top`` is built by the project's own hooks.
``flow/clock_trunk.tcl`` places the spine, ribs and taps ahead of the tree builder, which grows a leaf tree from each tap, and ``flow/cts_post.tcl`` moves clock pins off trunk nets, balances the taps with delay cells, sets the trunk routing rule and repairs timing.
R3 carried run 10's RTL and left four clock items open at sign-off: clock slew at the typical corner, insertion and skew, four trunk nets off Metal4/Metal5, and hold on scan paths in the bank queues.
Runs 27 to 29 take run 20's placement of the frozen RTL through the tree, and runs 28 and 29 through global routing.
All use four threads and ``OR_SEED = 11``.
The stage stamps of run 20's floorplan and placement were rewritten for the current inputs in this build, because the only floorplan change since run 20 fixed the outline as constants that give the same die (3,798.90 by 1,519.56 um, 51.96% starting utilization).

Slow-corner clock figures come from ``make clock-check`` (aged derates).
Clock slew at the typical corner and the scan hop counts were read in separate sessions with the typical Liberty and the same constraints.

Run 27: the tree as it stood
----------------------------

::

    clk       sinks   regs      max      min     mean     skew
    spine      7049   6898    2.715    2.097    2.395    0.552
    all       15918  15375    2.715    1.554    2.381    0.552
    535 gate pins, 997 dummy loads, latest sink u_readout.g_pipeline_slice\[59\].slice\[2\]$_DFF_PN0_/CLK
    FAIL: clk insertion 2.715 ns exceeds 2.700 ns

The frozen RTL already gives each clock gate four flops, against forty in R3's RTL.
Still, 32 register clock pins were over 150 ps at the typical corner, all behind eight readout gates, and the worst was ``u_readout.g_pipeline_slice[59].slice[2]`` at 385.6 ps.
The four flops of a readout slice are placed by their data, and for these eight gates they lie 190 to 300 um from the gate, which a ``sg13g2_slgcp_1`` cannot drive within the limit.
The same flops were the latest sinks, because the long gated net adds to the gate's own delay.

Hold after the tree was repaired from -0.195 ns (2,127 endpoints) to +0.050 ns with 1,618 buffers.
Of the 15,437 scan hops, 974 ran between two taps and 340 of those needed hold buffers, against 724 of the 14,463 hops inside a tap.
A hop between taps has the rib, the tap and its delay cells off the common clock path, and with the early clock derate of 0.92 against the late one of 1.113 that path alone costs it about 0.2 ns of hold slack.
R3's worst sign-off endpoint, ``u_router.g_queue[7].u_queue.entry[38]/SCD``, is such a hop: launched through ``clk_tap_channel_south_east_0`` and captured through ``clk_tap_spine_east_0`` and its two delay cells, it lost 0.16 ns between the tree and sign-off.

R3's four trunk failures were read from its databases.
All 969 trunk nets of R3 carry ``clock_trunk`` and have global route guides only on Metal4 and Metal5 outside their pin cells.
The detailed router left the guides on four last-level nets, where two leaf buffer inputs lie above each other.
``clknet_4_10__leaf_clk_tap_spine_east_0``, for example, got a 30.7 um Metal2 run between two such inputs, which the guides joined over Metal5 and Metal4.

Run 28
------

- A clock gate whose flops and itself span more than 80 um is copied once for each group of its flops that lie within 40 um of each other, and each copy is placed among its own flops (26 copies).
- Taps take a half rib's sinks in scan-chain order rather than by position, so that a chain changes tap only where it leaves the rib or a tap is full. A clock gate joins the tap of its first flop.
- The balance evens the centre of each tap's arrival range, measured through the gates to every register, instead of its mean.
- Hold after the tree is repaired to 0.1 ns instead of 0.05 ns, to cover the 0.16 ns that R3's scan path lost.

After the tree the check, which then estimated clock wire as the platform does, passed at 2.541 ns and 0.329 ns, and the worst typical clock slew was 121.9 ps.
Global routing had no overflow, but the skew there was 0.578 ns, and the flow read hold at -0.117 ns on 42 endpoints, from +0.100 ns after the tree.
The worst were scan hops between taps in the bank queues, such as ``u_router.g_queue[4].u_queue.entry[28]`` to ``filled[8]``, launched at 1.36 ns and captured at 2.08 ns.

Two causes showed in these paths.
The platform's clock wire estimate is 2.49 ohm/um, while the trunk runs on Metal4 and Metal5 at twice the minimum width, at about 0.33 ohm/um.
On that estimate the far taps looked late by up to half a nanosecond, so the balance put its delay cells on the near taps, which were in fact early, and hold was repaired against a clock that routing did not build.
The scan order also gained less than expected: 596 of the 692 hops between taps were at rib edges, where the rib boundary runs through a 40 um stitch band and the chain alternates between two ribs along the band.

Run 29
------

- The whole CTS stage (tree builder, balance and hold repair) estimates clock wire as the trunk: Metal5 across and Metal4 up, each at half its layer resistance (``flow/clock_wire.tcl``).
- Sinks take the rib of the middle of their scan stitch band, so that a chain crosses to the next rib once.
- Gates are copied when they and their flops span more than 60 um, for groups within 30 um (63 copies).
- The global route stage writes its estimated parasitics as SPEF (``flow/clock_spef.tcl``), so that the clock check can read the globally routed database.

The balance needed 55 delay cells (100 in run 28), and hold after the tree needed 1,203 buffers (1,971), from a worst of -0.004 ns before repair.
Global routing had no overflow, and the flow read hold at +0.000 ns with no endpoint below zero.
The clock check on ``5_1_grt.odb`` with ``5_1_grt_slow.spef``::

    clk       sinks   regs      max      min     mean     skew
    north      7424   7168    1.858    1.445    1.750    0.196
    spine      7111   6898    1.914    1.467    1.752    0.336
    west        723    658    1.902    1.455    1.698    0.293
    east        715    651    1.860    1.326    1.746    0.289
    macros        8      0    1.064    1.046    1.057        -
    all       15981  15375    1.914    1.046    1.748    0.343
    clock_check: passed

The macros lead their channel flops by 0.65 to 0.72 ns, less than run 28's 0.78 to 0.92 ns because the channel taps now get fewer delay cells, and close to the planned 0.7 ns. Hold at the macro pins is met on the global routes.
The check after the tree now estimates clock wire in the same way, and it read 1.879 ns and 0.336 ns on run 29's ``4_cts.odb``, against 2.500 ns and 0.562 ns on the platform's clock wire.
At the typical corner no register clock pin is over 150 ps on the global routes, and the worst is 123.3 ps (``u_readout.g_pipeline_slice[109]``).
The worst hold endpoint on the global routes is a ``scan_in`` port path at the fast corner (+0.007 ns), and no bank queue hop is near zero.
The trunk check on the guides passed: 945 trunk nets, all with ``clock_trunk``, and 22 um of guides off Metal4/Metal5 away from their pins (TopMetal1 at one rib), against 10 um a pin.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 27
     - run 28
     - run 29
   * - clk insertion, after the tree, clock wire as the trunk (ns)
     - 2.7
     - 2.352
     - 2.146
     - 1.879
   * - clk register skew, after the tree, same estimate (ns)
     - 0.6
     - 0.721
     - 0.568
     - 0.336
   * - clk insertion and skew on the global routes (ns)
     - 2.7, 0.6
     - not routed
     - 2.183, 0.578
     - 1.914, 0.343
   * - macro lead over channel flops (ns)
     - about 0.7, at least 0.4
     - 0.70 to 0.82 after the tree
     - 0.78 to 0.92 on the global routes
     - 0.65 to 0.72 on the global routes
   * - clock slew at registers, typical corner (ps)
     - 150
     - 385.6 after the tree, 32 pins over
     - 140.1 on the global routes, none over
     - 123.3 on the global routes, none over
   * - scan hops between taps
     - -
     - 974
     - 692
     - 241
   * - hold buffers after the tree
     - -
     - 1,618
     - 1,971
     - 1,203
   * - hold on the global routes, the flow's own (ns)
     - 0
     - not routed
     - -0.117, 42 endpoints
     - +0.000, none below zero
   * - setup after the tree and on the global routes (ns)
     - -
     - -0.161, not routed
     - -0.140, -0.939
     - -0.079, -1.048

Run 27 and 28 after the tree are shown on the check's present estimate, which its earlier placement estimate put at 2.715 ns and 0.552 ns (run 27) and 2.541 ns and 0.329 ns (run 28).
Run 28's global route figures come from a separate session that routed its ``5_1_grt.odb`` again with the flow's settings and wrote the SPEF, because the hook came with run 29. That session read hold at -0.117 ns and setup at -0.945 ns, as the flow did (-0.117 ns, -0.939 ns).

The worst setup path on run 29's global routes, in ``g_column[8].u_arbiter``, carries about 0.4 ns of clock skew.
It is launched through ``clk_tap_band_north_west_2`` and its two delay cells at 1.86 ns and captured through ``clk_tap_band_south_west_4`` at 1.46 ns, and the derates on the path below the spine make up most of it.
A column arbiter spans both band ribs, so its register-to-register paths cross taps.

Not checked
-----------

- No run here was detail-routed, extracted or signed off. The global route figures rest on the router's own layer estimate at minimum width, and the sign-off command's clock slew and hold checks have not seen this tree.
- The trunk rule after detailed routing is not checked. The guides conform, but nothing in these runs stops the detailed router from leaving them as it did in R3.
- The typical-corner clock slew and the scan hop counts come from sessions that read the database and reports only. They are not project checks, and the sign-off command's clock slew check is the one that counts.
- The final commit moves run 29's clock wire lines into ``flow/clock_wire.tcl`` and adds the SPEF hook. The global route stage was run again with the hook on run 29's tree and gave the same database, but the tree itself was not rebuilt after the move.
