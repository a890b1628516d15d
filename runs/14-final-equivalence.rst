14: final netlist equivalence
=============================

The sign-off ``rtl`` check proves 13,626 of the 14,094 registers and leaves
468 to its random runs. All of them are lane arithmetic (``p_sig``,
``p_shift_own``, ``s2_magnitude``, ``s2_lead_zeros``, ``s2_sign``,
``s2_zero``) and 31 bits of ``u_crossbar.g_x[*].a_q``. Nothing is wrong with
the function. The two sides of its miter are built in different ways, and its
SAT sweep stops each call at 3,000 conflicts.

Cause
-----

Synthesis builds each 8 x 8 significand product in radix-4 digits and reduces
it in a tree of full adders with one carry network, and it merges sums and
differences that share operands, as its estimate lists::

   16 bits, sum of product 8 x 8 in digits of radix 4, small   (16 times)
   29 bits, sum of 3 rows, for speed                           (8 times)

The cone of ``g_lane[0].u_lane.p_sig[10]`` in the final netlist has 114 cells,
24 of them full adders and 16 AO332/OA332 carry cells. Yosys reads the same
RTL through ``alumacc`` and ``techmap`` into an AND array of partial products,
a full-adder tree of its own order and a Brent-Kung carry network. The two
trees add different partial sums, so almost no inner node of one side has an
equal on the other, and a middle product bit must be proved as a whole.

A cut-out of lane 0 (registers as free inputs, the sign-off's ABC commands
on the miter) shows it:

.. list-table::
   :header-rows: 1

   * - Registers of lane 0
     - Outputs
     - Open at 3,000 conflicts
     - SAT calls given up
   * - ``p_sig``
     - 32
     - 12 (bits 6 to 11 and 22 to 27)
     - 49 of 312
   * - ``p_shift_own``
     - 12
     - 0
     - 1 of 33
   * - ``s2_*``
     - 34
     - 0
     - 0 of 442

Plain SAT with a limit of 1,000,000 conflicts proves the 12 open bits in
20 s. In the whole miter the sweep spends its time on such calls. The same
commands, rerun alone on the sign-off's miter, took 4 minutes 23 seconds and
left 113 of its 14,365 outputs open. The sign-off folder of that check holds
no result file from ABC and an empty log, unlike that of the ``equiv`` check,
so its run likely ended before it wrote one, and that would also explain
the few crossbar bits that are easy to prove.

No synthesis setting picks the form of adders or products. The setting that
leaves out the rewrites hardest to prove still builds the products in radix-4
digits, and gave 42,422 cells against 42,319, which the frozen outline does
not allow. The form of the netlist therefore stays as it is.

Full proof
----------

``make equivalence-final`` writes the netlist from the final DEF, leaving out
every cell without signal pins, and proves it against the RTL with
``scan_en`` held at 0 and ``scan_out`` taken off. The netlist holds the 14,094
scan flops, 1,162 clock gates and the clock tree and hold buffers. On the
current final layout, as the equivalence checker printed it::

   No difference was found.
   Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Wall time
   * - final layout, 6_final.def
     - equivalent, exit 0
     - 44 s for the check, 55 s with the netlist
   * - copy with OA33x2 ``_68512_`` behind ``u_write_path.wr_ready`` made an AO33x2
     - not equivalent at ``wr_ready``, exit 1
     - 3 min 14 s
   * - previous final netlist with AND2x2 ``_69301_`` behind ``g_lane[0].u_lane.p_prod_zero`` made an OR2x2
     - no answer, exit 2 (a fail)
     - 15 min 9 s

The verdict lines are kept with the tool files. ``make own-check-tests`` now
runs the check on the final netlist and on a copy with the gate behind
``wr_ready`` changed, and expects a pass and a difference. Both cases were
run by hand through the same make target (the flow's own final netlist passed
too), but not yet within a whole run of the test script.

The proof compares the outputs and the macro input pins with the registers
free, so it shows that the netlist does what the RTL does at its pins. It does
not pair the 468 registers one by one. The sign-off ``rtl`` check keeps its
note on them.
