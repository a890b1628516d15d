30: 937.5 MHz grade on the compact outline, settings move and trial layouts
========================================================================

The level ``sangli_mma-937-compact`` (``make GRADE=937-compact``) was set up
at commit 1c58e0d and tried in three layouts, each built from placement to
GDS with 8 threads in a build folder of its own (``make GRADE=937-compact
route``), from the 937.5 MHz grade's netlist: synthesis for the level reads
the same RTL and settings (``flow/grade_937.mk``), its stamp hashed equal to
release 1.3's 937.5 MHz build, and that build's netlist was taken. Each flow
took 5 to 6 minutes.

Shared settings of the compact outline
--------------------------------------

The outline width, CD row, placement density, floorplan window and LEF
reference moved from ``flow/grade_compact.mk`` to ``flow/compact_outline.mk``,
which both compact levels include. The file adds itself to ``STAMPED_MK``, and
the top Makefile hashes that list into the placement stamp.

* The compact level rebuilt from 1c58e0d (release 1.4's record build's netlist
  and platform, placement to GDS at 8 threads, 5 min 36 s) against that
  record build of 846f553 (``make GRADE=compact build-compare``)::

     same 6_final.def byte for byte (sha256 3f15e8209c6abf76)
     same 6_final.v byte for byte (sha256 600d99135f363ee1)
     same 6_final.gds with the dates of 241 header records blanked (sha256 614082e1749f31b3)
     build compare: PASS, 0 of 3 files differ or are missing

* The stamp follows the shared file: in a clone with the build folders'
  stamps, ``make GRADE=compact build-compact/stamps/place.sha`` and the same
  for ``GRADE=937-compact`` gave 24cd2b24afc8b999 and e64a8785f5075948 (the
  builds' own); with ``MACRO_CD_CHANNEL`` set to 14.5 in the shared file,
  0bf6a03029d85644 and f156db3750f28cc6, so placement is redone for both
  levels; with the file restored, the first two again.

IR split
--------

A ``[limits] ir_drop_pct = 1.8`` in the level's settings file, and also in a
copy of the top configuration, was refused by ``signoff validate``::

   SIGNOFF ERROR: signoff/sangli_mma-937-compact.grade.toml: limits.ir_drop_pct is already set, to another value, by an included file

so each compact level's settings file holds the split by a goal on the figure
``ir_drop_pct`` (the worse rail), at most 1.8; both configurations validate.
On release 1.4's record build of the compact level, with the configuration of
1c58e0d, ``signoff run signoff/sangli_mma.toml -D variant=-compact --only
ir,goals`` passed the ir check (VDD 1.5889%, VSS 1.5386%, 746 s) and the goal
item ``ir_drop_pct: 1.5889 (at most 1.8)``; the other goal items of that run
ended in errors, as a run with ``--only`` measures none of their figures.

Trials
------

T1 takes the large 937.5 MHz grade's settings as they are, less the rd
group's clock trim: repair keeps 20 ps of setup in the flow's estimate, and
the macros are fed three buffers up the tree through a BUFx12f (BUFx10 for
``u_bank_cd_0``). T2 is T1 with 40 ps kept by repair (``SETUP_SLACK_MARGIN``,
read at the floorplan, after the tree and at global route). T3 is T2 with the
macros fed two buffers up. Timing classes are the func mode at SS (``make
timing-classes``): at global route on placement parasitics, after routing on
the flow's extraction; sign-off's figures come from ``signoff run
signoff/sangli_mma.toml -D variant=-937-compact --only slack,electrical,power``
on each build (slack and electrical only for T1, power alone in a run of its
own).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - T1
     - T2
     - T3
   * - Placed utilization (floorplan check)
     - 70.5% (10,744.9 µm²), 0 failures
     - 70.5% (10,737.6 µm²), 0 failures
     - T2's placement (the tap acts after the tree)
   * - Global route
     - first routes 11,551 tracks over on 7,344 edges; 3 edges one track
       over after repair, all with free tracks; tightest area (119.7, 18.2)
       to (122.0, 20.5) µm, in the CD channel, 116%
     - 11,565 tracks on 7,836 edges; 2 edges after repair, free tracks;
       tightest (102.6, 47.9) to (104.9, 50.2) µm, at the first CD bank's
       pin side by the inner corner, 113%
     - tightest (103.7, 47.9) to (106.0, 50.2) µm, 110%
   * - Hold buffers at global route
     - 1,341 (the large grade's build: 1,102; the compact level: 1,263)
     - 1,166
     - not read
   * - Classes at global route: ports / loop / P stage
     - +11.8 / +34.6 / +27.8 ps (the large grade's build, read the same
       way: +15.4 / +33.8 / +31.3)
     - +39.6 / over +100 / over +100 ps
     - not read
   * - Classes after routing: ports / loop / P stage
     - +18.0 (``wr_addr[5]`` to ``u_write_path.pending[8]``) / +33.8 /
       +34.3 ps
     - +47.8 (``wr_addr[6]`` to ``u_write_path.queue_base[1][4]``) / over
       +100 / over +100 ps
     - +77.9 / +80.0 / +97.1 ps
   * - Macro clock against the collectors, after routing
     - AB 5.3 to 12.5 ps ahead, CD 13.2 to 29.5 ps ahead
     - AB 43.0 to 62.6 ps ahead, CD 32.5 to 71.1 ps ahead
     - AB 7.0 to 21.8 ps after, CD 1.5 ps after to 27.4 ps ahead
   * - Worst macro read / input path
     - +282.3 / +150.0 ps
     - +288.5 / +219.6 ps
     - +228.7 / +187.4 ps
   * - Hold ECO, func / shift
     - 288 / 8 buffers
     - 298 / 11 buffers
     - 261 / 19 buffers
   * - Mean insertion op, wr, rd, ring, SS (port skew check)
     - 274.5, 278.0, 283.5, 114.5 ps
     - 302.2, 304.9, 300.0, 83.3 ps
     - 287.3, 292.4, 290.5, 84.2 ps
   * - The same at FF
     - 139.8, 141.5, 149.9, 61.1 ps
     - 158.5, 153.6, 159.4, 44.3 ps
     - 147.7, 148.1, 152.8, 44.7 ps
   * - SLVT share (own check)
     - 3.4%
     - 6.1%
     - 6.3%
   * - Sign-off setup / hold
     - +35.0 / +10.2 ps
     - +56.1 / +10.1 ps
     - +74.6 / +10.7 ps
   * - Sign-off power at the workload
     - 33.295 mW
     - 33.515 mW
     - 33.464 mW

Reading
-------

T1 closes every limit that these runs judge, but below the large layout's
classes (release 1.3: ports +35.2, loop +41.5, P stage +32.2 ps at sign-off),
not above them by the 10 ps that the level is planned at. Its worst paths are
the port paths of ``wr_addr[5:8]`` into the write path's pending and queue
registers: the pins stand on the notch's west edge at y 63 µm, the registers
in the east arm at x 131 µm, y 34 to 55 µm (31 µm of wire from the port
buffer), through seven levels of decode, with a hold buffer of 34 ps on the
path, and the capturing register clocked 43 ps before the budgets' reference
register. Repair in the flow stops once each path keeps its margin in the
flow's own estimate (20 ps), and routing took about 10 ps more off these
paths than that estimate. T2 raises the margin to 40 ps at every repair: the
netlist is sized differently from the floorplan on, so the tree differs as
well (the port groups' insertion came 15 to 30 ps later at SS and the ring's
31 ps earlier), the ports class rose by 30 ps, and the loop and P stage left
the list of paths under 100 ps, for 2.7 points more SLVT and 0.22 mW more
power.

The macro tap of T1 and T2 is the large grade's. On T2's tree it clocks the
AB row 43 to 63 ps ahead of its collectors (the large grade: 9.3 to 16.9 ps)
and the CD row 33 to 71 ps ahead; every macro read and input path keeps over
200 ps. Two buffers up (T3) put the AB row 7 to 22 ps after its collectors,
which gives up the read path's lead, and moved the port groups' mean
insertion 10 to 15 ps earlier at SS; its other gains (ports +30 ps, power
-0.05 mW) come from another run of repair, not from the macros' paths, which
no class lists. T2's settings are the level's: commit fe7903c, with
``doc/port_insertion_937_compact.csv`` written from T2's port skew figures.

Power stands 0.2 mW above the 33.3 mW aim in T2 and T3 and 0.005 mW under it in
T1: the margin that brings the classes above the large layout's costs the
0.2 mW. The level's goal is written from its record layout (run 31).
