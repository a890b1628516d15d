24: trial layouts for power, both grades
========================================

Trial layouts toward release 1.3 in the working tree, each grade built in its
own folder (``make route`` and ``make GRADE=937 route``, 8 threads), and judged
by the flow's ECO report (setup at SS and hold at FF after the hold ECO), the
port skew check with release 1.2's insertion as reference (``make port-skew``),
``make timing-classes`` and sign-off's power alone (``signoff run
signoff/sangli_mma.toml --only power --out ...``, its own folder each time),
read by ``make power-report``. Where only the clock stage changed, the earlier
placement was kept and the flow began again at the clock tree. Insertion
shifts are against release 1.2's means, the port skew check's reference.

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 22 20

   * - Trial
     - Change
     - 800 MHz
     - 937.5 MHz
     - Outcome
   * - A
     - gates by enable: ICGx2 over at most 64 bits, slot registers keep their
       multiplexers (176 gates with the lanes'); slew target 60 ps on clock
       paths
     - 31.985 mW; setup +60.1 ps; insertion SS op +12.1, wr +3.9, rd +3.2 ps
     - 33.923 mW; setup +40.0 ps; insertion SS op +5.5, wr +24.1, rd -17.2,
       FF +11.1, +22.7, -12.8 ps; macros 3.5 to 24.1 ps late
     - power down by 1.2 and 1.4 mW; insertion out of the window
   * - B
     - A, the RTL change for power, and the tree bounded to 20 ps of skew
     - stopped after the tree: latency 390 to 413 ps, 1,178 clock buffers
     - stopped after the tree: 331 to 342 ps, 1,042 buffers
     - the builder kept 55 ps back for routing and padded the tree
   * - C
     - A and the RTL change, the tree bounded to no skew on purpose
     - 31.462 mW; setup +26.7 ps; insertion +43 ps at SS, +22 to +27 at FF
     - the same tree with a 70 ps bound; insertion SS +13.9, +22.6, +9.3
     - balanced, but a level deeper (8 to 9) and 40 ps late
   * - D
     - A and the RTL change; the builder's own balance, no clock changes by
       the repair after it (SKIP_LAST_GASP); 937.5 MHz: all five read-out
       gates clocked through a BUFx4f
     - 31.524 mW; setup +94.8 ps; insertion SS +6.2, -0.5, -2.8, FF -0.7,
       -0.8, -2.2 ps: passes
     - setup +33.2 ps; insertion SS -3.8, +0.3, +13.0, FF +2.7, +3.6, +1.0;
       macros AB 13 to 18, CD 29 to 40 ps ahead
     - 800 MHz settled; rd 13 ps late at SS
   * - E
     - D with three of the five read-out gates trimmed, ``u_bank_cd_0``
       through a BUFx10 (937.5 MHz only)
     - as D
     - 33.275 mW; setup +32.2 ps; insertion SS -3.3, +0.9, +5.6, FF +3.1,
       +4.1, -2.7 ps: passes; macros AB 9.3 to 16.9, CD 26.0 to 33.5 ps ahead
     - both grades settled

Between trials, the clock stage alone was run again on a placement (the flow's
``do-4_1_cts`` in a folder of its own, 40 s) and the port groups' insertion
read on placement parasitics. Against the routed layouts that followed, this
estimate read 10 to 16 ps later at 800 MHz and 15 to 19 ps later at
937.5 MHz, group by group in the same order. It showed what the trials above
then confirmed: a skew bound of any size (0, 20 or 70 ps) gives a deeper,
later tree, and without one the 800 MHz grade lands in the window. In trial A
the 937.5 MHz grade's repair after the tree began 32.7 ps short, a miss under
4% of the period, where its last steps also change clock cells, and the port
groups spread apart; in trial D, with those changes off, they stayed together. The read-out's gates
decided the rd group: one BUFx4f at each of the five moved the group's
estimate by 20.5 ps at SS and 10.5 ps at FF, at three of them by 12.5 and 6.2.

The macros of the 937.5 MHz grade were tried at other cells and places on the
same placement (estimates of the read path's lead, the AB row first):
with its BUFx12f the AB row led by 4.2 to 12.7 ps; BUFx16f, BUFx24, BUFx10 or
BUFx8 gave no more (12.8 ps down to -13.2 ps); feeding the AB row one level
higher gave 24 to 48 ps but made the other port groups 15 ps and the rd group
25 ps later; a buffer beside the feed's driver or halfway to the leaf made the
AB row up to 134 ps late. So the AB row
stays at three levels up through a BUFx12f, 9 to 17 ps ahead of its
collectors, short of the 20 to 30 ps asked; ``u_bank_cd_0`` through a BUFx10
came to 26.0 ps.

Trial D's 937.5 MHz power run failed: the trim buffer and its net were both
named ``clock_trim_0``, and sign-off's gate-level flatten refused the netlist.
The net is now ``clock_trim_net_0``; trial E passed the power run.

Power by class, trials D (800 MHz) and E (937.5 MHz)
----------------------------------------------------

::

   800 MHz: cells 11.524 mW (13.199), leakage 0.226    937.5 MHz: cells 13.275 mW (15.302), leakage 0.318
   class                                 count     mW   (release 1.2)    count     mW   (release 1.2)
   combinational and data buffers        30554  4.108   (4.195)          30816  4.826   (4.978)
   flip-flops: behind lane gates          3608  3.272   (3.250)           3608  3.870   (3.804)
   flip-flops: behind register gates      9766  1.288   (1.039)           9766  1.476   (1.189)
   clock tree behind gates                 602  1.072   (1.057)            520  1.189   (1.098)
   clock tree from the clk port            156  0.644   (1.729)            162  0.776   (2.177)
   flip-flops: ungated                     720  0.562   (1.111)            720  0.655   (1.299)
   hold buffers                           6049  0.343   (0.313)           4447  0.182   (0.160)
   clock tree: macro clock buffers           8  0.136   (0.142)              8  0.181   (0.182)
   clock gates: register gates             181  0.061   (0.323)            181  0.073   (0.372)
   clock gates: lane gates                   8  0.007   (0.008)              8  0.010   (0.009)

The ungated tree fell from 191 to 156 buffers and from 1.73 to 0.64 mW; its
fifth level, which had driven the gates' clock pins, from 71 buffers and
1.144 mW to 41 and 0.216 mW. The register gates fell from 1,154 to 181 (ICGx2),
and 653 flip-flops more are gated after the RTL change (720 ungated, from
1,313). Padding (tree buffers that drive a single tree cell): 15 buffers,
0.026 mW, at 800 MHz and 25, 0.051 mW, at 937.5 MHz, all in the ungated tree.

Gates behind which the tree has 0, 1, 2 or 3 levels, 800 MHz: 3, 144, 30 and 4
register gates, and 0, 0, 1 and 7 lane gates; no register gate has more than
64 bits or a deeper tree than a lane gate. The builder's leaves aimed at
46.2 ps of slew at SS (``set_max_transition`` of 60 ps on clock paths), where
release 1.2's aimed at 37.5 ps from the libraries' pace.
