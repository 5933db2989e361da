ECO stage after routing, and the block grid from the slice's layout
====================================================================

Both levels now end with an ECO stage, ``6_1_eco``, between routing and streaming. It reads the
routed database, extracts it with the kit's RC rules and reads one SPEF for each of SS and FF,
repairs slew and load, setup and hold where the extracted figures miss the limits or the routing
margins (10 ps of setup and of hold), and legalizes only the cells that it added, resized or moved,
with every other cell locked. The wires of every net that reaches a changed cell are destroyed and
routed again through an incremental global route and the detailed router, and fill goes back in.
The stage writes ``6_1_eco.odb`` and ``.def``, the final DEF and netlist under ``final/``, and
``reports/6_1_eco.rpt``. The GDS, the slice's abstract, the feed point check, the hand-off views
and sign-off read its output. A repair that changes nothing leaves a copy of the routed stage's
files and a report that says so.

In the same work the block's power grid stopped copying the slice's ID table position, and the
other typed positions in ``flow/`` gave way to queries or to one stated setting.

What ran
--------

Both levels were built from synthesis in this worktree at 4 threads (``make PNR_THREADS=4
SYNTH_THREADS=4 gds-top check-sources-slice``), in about six minutes from the floorplans to the
merged GDS. The ECO stage took about 15 s on the slice and 30 s on the block. A rebuild of both
levels from the floorplans at ``26184c4`` gave the same ECO databases, final DEF, netlists, GDS and
slice abstract, byte for byte, so the figures below hold for that commit. Sign-off ran
``--only slack,electrical`` with ``-j 2`` on the ECO output of each level (``eco-slice``,
``eco-top``) and, for comparison, on the routed stage's DEF (``route-slice``, ``route-top``). The
routed slice gives the sign-off figures of ``slice-final-5`` (+8.8 and +5.1 ps).

Results
-------

.. table:: Slice, before (``6_route``) and after (``6_1_eco``)

   ====================================  ==============  ==============
   figure                                before          after
   ====================================  ==============  ==============
   stage, SS setup WNS                   +8.53 ps        +9.15 ps
   stage, FF hold WNS                    +5.61 ps        +11.84 ps
   stage, SS hold WNS                    +27.51 ps       +32.10 ps
   stage, slew and load pins failing     0               0
   sign-off, setup (func, SS)            +8.83 ps        +10.03 ps
   sign-off, hold (func, FF)             +5.13 ps        +11.36 ps
   sign-off, slew and load pins over     0               0
   design area                           4,822 um2       4,852 um2
   ====================================  ==============  ==============

The slice's ECO added 406 hold buffers (BUFx2, RVT) and resized 17 cells: one VT swap from setup
repair and 16 from hold repair. No cell moved in legalization and none was removed. It routed 849
nets again, and the router ended with no marker. From the report::

    cells added 406, resized 17, moved 0, removed 0; nets routed again 849; router markers 0
      _22609_ AO32x1_ASAP7_75t_L at (26.568, 55.620), now AO32x1_ASAP7_75t_SL at (26.568, 55.620)

.. table:: Block, before (``6_route``) and after (``6_1_eco``)

   ====================================  ==============  ==============
   figure                                before          after
   ====================================  ==============  ==============
   stage, SS setup WNS                   +14.03 ps       +13.97 ps
   stage, FF hold WNS                    +4.52 ps        +14.33 ps
   stage, SS hold WNS                    +31.02 ps       +31.02 ps
   stage, slew and load pins failing     0               0
   sign-off, setup (func, SS)            +20.97 ps       +10.29 ps
   sign-off, hold (func, FF)             +3.71 ps        +14.03 ps
   sign-off, slew and load pins over     0               0
   design area                           40,119 um2      40,171 um2
   ====================================  ==============  ==============

The block's setup met the margin, so only hold was repaired: 642 hold buffers (629 BUFx2 and 13
BUFx4) and 213 resized cells. It routed 1,459 nets again with no router marker, and the merged GDS
was written. Sign-off's setup slack fell from +21.0 to +10.3 ps. Hold repair had swapped the buffer
behind ``rst_n`` (``input13480``) from SLVT to RVT, and sign-off's worst setup path now runs through
it to a bank's ``valid_q`` register. The stage timed that path at +14.8 ps, 4.5 ps better than
sign-off, all of it in the wires of the reset's data path. Hold agreed to 0.3 ps. On the slice the
stage and sign-off agreed to 0.9 ps of setup and 0.5 ps of hold. The design areas are
``report_design_area`` on each database.

Causes and fixes on the way
---------------------------

The first version of the stage read the SDC before the SPEF. The SDC counts port delays from the
registers' mean clock arrival, so on the slice it read setup 2.4 ps better and hold 0.4 ps worse
than with the SDC read behind the SPEF, and the slice skipped its setup repair. The SDC is now read
again once the extracted wires are in.

The router's ``repair_design`` put 46 buffers on 44 nets of the block (25 of them long wires) and
resized 46 cells, with every slew and load limit met, and its repairs take the wires off every net
they touch. Timing on those
nets' estimates then read -45 ps of setup in the next repair. Each repair now runs only where the
extracted figures miss its limit or margin. A report parse that took the first path group's slack
gave the block +903 ps of setup (the sensor's trip path). The figures now take the least slack
over all groups.

The route stage's own summary reads the slice at +5.7 ps of setup, extracted in the same session
as the detailed route. The saved database, extracted afresh, reads +8.5 ps, and sign-off +8.8 ps.
We did not trace that difference further.

Nothing changed and repeatability
---------------------------------

The block's ECO output, given to the stage again as its routed input in a scratch folder, met
every margin. No repair ran, and the report ended::

    Nothing changed. The repair added, resized, moved and removed no cell, so 6_1_eco.odb is a copy
    of 6_route.odb.

The copy was byte for byte the input. Two rebuilds of both levels from the floorplans, which
differed only in the report's number format, gave identical ``6_1_eco.odb`` files at both levels,
so the GDS was not streamed again the second time.

ID table stacks and other typed positions
-----------------------------------------

The block grid's extra M7 stacks over each slice's ID table SRAM were placed from a typed
38.956 um. The power grid stage now finds the SRAM (``fakeram7_256x32``) in the slice's final DEF,
takes its width from the kit's LEF, carries its centre through each slice instance's orientation
and place, and stops unless it lies at the same x in every slice column. It printed::

    ID table centre 38.956 um into each slice column

On scratch copies it stopped on a DEF with the SRAM renamed ("places no fakeram7_256x32") and on
a block with ``u_slice1`` turned to MY ("the ID tables lie at different places in their slice
columns"). The other typed positions went as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Where
     - Before
     - Now
   * - block grid, stacks beside the slice's centre line
     - 0.512 um
     - half of the stacks' width and spacing
   * - block floorplan, sensor halo for rows and banks
     - 4 um, typed four times
     - ``sensor_halo`` in ``flow/settings.tcl``
   * - block floorplan, sensor pins on M4 tracks
     - track origin 0.012 um, pitch 0.048 um
     - the block's M4 track grid
   * - block tree, sensor clock gate
     - 4.5 um east of the sensor's clock pin
     - at the edge of the halo, level with the pin
   * - block pins, band scan chains
     - 12 um east of the block centre
     - 4 um past the north group's last pin

The die, band, channel and strip sizes, the core margins, the bank gaps, the strap pitches and
offsets, the macro grids' offsets (from each macro's edge), the bump grid and the track snaps stay
as settings. The stack pitch and the slice's centre line were already read from the layout.

On the current layout the grid came out unchanged. Before and after the change, the block's
``3_pdn.def`` had the same 58,523 lines of ``SPECIALNETS``, the bump feed points (VDD 170, VSS
240, VDDA 5) and the slice's feed points (144 a net) were the same files, and the floorplan DEF was
identical. The only other lines that changed were the 8 band scan pins, now 0.192 um further west.
The sensor's clock gate landed at x = 149.256 um, 0.152 um past the halo. The old rule asked for
149.556 um. The placed block's floorplan check and the sensor checks on the final
DEF pass.

Not checked
-----------

Only the slack and electrical groups of sign-off ran. The ECO output's routing, drc, lvs, IR,
power, equivalence and gate-level checks, the own checks across both levels and the scan flush
were not run. In the slice, 383 of the 406 hold buffers lie on paths into scan inputs (SI), so the
flush through them matters. The hand-off SDC and SPEF of both levels were written from the ECO
databases without error, and the rest of ``make handoff`` was not run. The ECO never moved or
removed a cell in these runs, so those parts of the report were not exercised.
