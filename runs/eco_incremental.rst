Incremental route of the routed ECO
===================================

The routed ECO stage (``flow/eco.tcl``) repairs slew, fanout, setup and hold on the extracted base and then routes what it changed.
Until now it removed every signal wire and routed the whole design again, because a trial on R1 had found that the router read its own wires back wrongly.
In R4 sign-off's routing check then failed on 22,862 Metal2, 4,103 Metal3 and 1,328 Metal4 minimum-area items, which R3 (no ECO) did not have.
We retried the incremental route on copies of R5's routed base (``base/6_final.odb`` and ``6_final.sdc`` of bd13b8b), at four threads.
The extractor turned out to spoil the wires, and the router misreads one kind of wire.

Cause
-----

``extract_parasitics`` orders every net's wire again in place before it extracts.
The reordered wires read back wrongly in the router and lose the minimum-area patches of their via stacks.
On one 30 um square (x 1500 to 1530 um, y 1000 to 1030 um) the router's checker (``drt::check_drc``, each wire written one path per segment and via, as sign-off reads its DEF) finds:

.. list-table::
   :header-rows: 1

   * - database
     - markers
   * - R5 ``base/6_final.odb``
     - 0
   * - the same after ``extract_parasitics``
     - 43 (minimum area)
   * - R4 ``base/6_final.odb``
     - 0
   * - R4 ``eco/6_final.odb``
     - 40 (minimum area)

The ECO extracted the base at its start and wrote ``6_1_fill.odb`` after its closing extraction, so every ECO database carried reordered wires.
That explains R4's minimum-area items, and the R1 trial, where the router read the kept wires after the extraction had reordered them.
On R5 this gave, in the first pass of the detailed route::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(215.76, 708.23) end=(214.56, 710.22), layer Metal2 on net g_channel\[1\].u_channel.u_bank_g0.ram_write_data\[18\]
    [INFO DRT-0199]   Number of violations = 1216343.
    Short                0      1  41597      2 384725      1 116592      1  94479      2    887

The Metal3 shorts are Metal2 runs read on Metal3, because a via that steps down inside a reordered path is read as stepping up.

With the extraction moved out of the session, the router still misreads a path of extended points, which it writes at off-grid SRAM pins, at ports and on clock nets with their wide rule.
It wrote 988 kept nets back changed, and the ``clk`` port net lost its Metal4 run from the pin at (1899.36, 0) to the via at (1899.36, 14.28) um::

    [WARNING ODB-0395] cannot order clk
    [WARNING RCX-0114] Net 228038 clk does not start from an iterm or a bterm.

Fix
---

- The base is extracted in a session of its own (``flow/eco_extract.tcl``), whose SPEF the ECO reads once per corner with the slow and fast capacitance scales.
- The ECO writes ``6_1_fill.odb`` before its closing extraction, which now serves only the report. This also holds for the full route.
- Before the repair the ECO records each cell's master, location and orientation and each net's terminals. After legalization it removes the wires of the nets on added, resized or moved cells, of every net whose terminals changed, and of every net whose wire holds an extended point. Every other wire is kept.
- The full route remains as the fallback when the incremental route ends with violations or stops. The log says which route ran. FIXED trunk wires are kept in both.
- ``ECO_ROUTE`` in ``flow/eco.mk`` selects the route, ``incremental`` by default or ``full``.

Setup repair after routing
--------------------------

``repair_timing -setup`` on the routed database had stopped in an ODB journal assertion (``commitEco``) after 50 moves with buffering.
The ECO now runs it ahead of hold repair as sizing only (``-sequence sizeup``, with pin swap, cloning, buffering and buffer removal skipped) at a setup margin of 0.
A resized cell keeps its nets, so the extracted parasitics stay valid for the repair.
On R5 it ran without the assertion and upsized 20 cells on 44 failing endpoints.

Trials on R5
------------

Every trial repaired the same way: 78 slew and 29 fanout misses gave 80 buffers and 31 resized cells, the setup repair resized 20, hold needed nothing, and 356 nets were touched.
Legalization moved no kept cell; the largest move of a new or resized cell was 151 um.

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - after the first pass
     - end
   * - extraction in the session, every other wire kept
     - 356
     - stopped by DRT-1010
     - -
   * - the same, nets with extended points routed again
     - 5,021
     - 1,216,343
     - stopped
   * - the same, kept wires rewritten one path per segment and via
     - 5,021
     - 171,267 (169,039 minimum area)
     - 170,872 a third into the second pass, stopped
   * - the same, kept wires FIXED during the route
     - 5,021
     - 2,126
     - 118 after eight passes (Metal2 shorts at new pins), stopped
   * - extraction in a session of its own
     - 356
     - 1,210
     - clean after five passes and one antenna round (12 diodes); 988 kept nets written back changed, ``clk`` open
   * - the same, nets with extended points routed again (the script)
     - 5,789
     - 3,351
     - clean after five passes and one antenna round (4 diodes, clean after four passes)

The rewrite and FIXED trials were steps towards the cause and are not in the script.

Results
-------

The last trial is the committed script with ``ECO_ROUTE = incremental`` (work files in the ``eco5`` build folder).
Slack is the ECO's own extraction read per corner, slow corner with the capacitance times 1.12 (R5's own report read -0.257 ns with sign-off's SDC on the stage's SPEF).

.. list-table::
   :header-rows: 1

   * - figure
     - R5 base
     - after the ECO
   * - setup WNS, TNS (ns)
     - -0.335, -6.344
     - -0.051, -0.341
   * - hold WNS (ns)
     - +0.062
     - +0.041
   * - slew and fanout violators (flow's report)
     - 360, 30
     - 5, 3
   * - signal nets with wires identical to the base
     - -
     - 154,828 of 155,050 kept nets
   * - detailed route, four threads
     - -
     - 32.5 min, then 32 min for the antenna round (about 13 min of each is pin access)
   * - whole ECO stage, four threads
     - -
     - 71 min

Of the kept nets, 222 were moved by the router around the new routes; their wire length per layer changed by under 0.05%.
The 5,431 nets with extended points were routed again, and 3,485 of them came out different.
For comparison, R4's full ECO route took 47 min at eight threads before its two antenna rounds.

Sign-off's routing, antenna and timing checks read the result as ``[files]`` name it (``eco/6_final.odb`` and ``6_final.gds`` from the flow's ``do-6_report do-gds``, ``base/1_2_yosys.v`` copied from R5), run with ``--only routing,antenna,timing -j 4 --out build/signoff/eco``:

.. list-table::
   :header-rows: 1

   * - check
     - R4 (full ECO route)
     - R5I (incremental)
   * - routing
     - 28,307 router-checker items (minimum area, Metal2 spacing)
     - 0 violations, 0 opens, 0 shorts
   * - antenna
     - pass
     - pass
   * - setup, slow corner, func (ns)
     - -0.580
     - +0.022
   * - hold, fast corner (ns)
     - +0.075
     - +0.081
   * - clocks
     - typical-corner clock slew 380 ps on 36 pins
     - pass (117 ps worst)
   * - electrical
     - 574 slow-corner slew pins
     - 5 slow-corner slew pins (worst 0.948 ns at ``g_channel[1].u_channel.channel_data[63]``)
   * - drc, main rules (``--only drc --out build/signoff/eco-drc``)
     - 7 Metal2 markers (2 M2.a, 5 M2.b)
     - 0 markers of 590 rules; GDS and database agree
   * - wire length, vias
     - 7,580,264 um, 1,177,355
     - 7,596,036 um, 1,181,071

Routing, slack, clocks and drc still print FAIL, each on one item only: their rows in ``signoff/pending`` no longer have a miss under them.
The pending rows were left as they are, because this is not a run of the main line.

Not checked
-----------

- The trials ran through a wrapper that saved the database before the detailed route and reported every pass; ``make flow-eco`` itself was not run, and the full-route fallback was not run after the extraction fix.
- The kit's extra DRC rules and density were not run (``[decks] extra_rules = false``).
- The router's misreading of extended points is worked around, not cured. Those 5,431 nets (SRAM pins, ports and clock nets with the wide rule) are routed again in every ECO, so the clock trunk nets among them do not keep their base wires. The trunk check was not run on the result.
- The slack figures compare one ECO on R5's base with R4's sign-off; R5's own base was not signed off.
- The five slow-corner slew pins are left to the electrical work.
