16: mutants of seven draws with the extended testbench
======================================================

The mutants check draws 30 mutants over all modules and 20 in control logic.
Besides the default draw, seeds 1 to 5 and 7 were run, each with its own
output folder, first on the testbench of release 1.0 and then on the
extended one of commit b2e9845 (``signoff run signoff/sangli_mma.toml --only
mutants --seed N``; the default draw of the second set is the mutants check of
run 17). Every draw passes its bars both times.

The testbench gained the checks below, each from a rule of the specification
or the arithmetic document:

* the register-file model counts word reads and writes, and every run
  compares them at each idle point with the accesses that its ops and beats
  call for (specification, section "Bank accesses per op");
* the ``special`` run puts 18 special cases on all eight lanes at both product
  positions and checks them against the bench's model, and a tile of zero
  terms alone must raise no status event (arithmetic, section "Special values
  in the testbench");
* ``core_reset`` times the first MMA after resets that end anywhere between two
  mask answers (specification, section "Mask request after a core reset");
* ``ring_frame`` shifts once straight after an update and shifts a frame with
  ``test_mode`` at 1;
* ``ordering`` holds READs and MMAs behind C beats and sweeps two interlocked
  MMAs against beats in the AB and CD streams, the releasing cycle included;
* ``lanes`` runs MMA_ZC beside MMA at 7, 3 and 6 lanes, where the last group
  fills all three slots.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0 testbench, all / control
     - Extended testbench, all / control
     - Survivors left
   * - default
     - 30 of 30 / 15 of 20
     - 30 of 30 / 19 of 20
     - 105
   * - seed 1
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 15, 20
   * - seed 2
     - 28 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
     - 13, 99
   * - seed 3
     - 26 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - 3, 16, 109
   * - seed 4
     - 26 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
     - 29, 101, 108
   * - seed 5
     - 29 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
     - 12
   * - seed 7
     - 26 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 10, 94, 108

In the default draw one mutant of the all-draw is proved to change no output,
and in seed 5 one is set aside by the check's rule for unused RAM reads. The
seed-7 figures of the release 1.0 testbench come from a run of the same
command on that testbench. An earlier run of seed 4 on the extended
testbench proved mutant 29 equivalent, and the run in the table left it
undecided after the check's minute, so it is listed as a survivor.

Each of the 15 survivors left lies in logic that no port or access count
shows. The specification, section "Verification", gives the reason for each
kind:

.. list-table::
   :header-rows: 1

   * - Survivors
     - Logic
   * - seed 1 #15, seed 2 #13, seed 3 #16, seed 7 #10
     - lane clock-gate enables and test enables, which only keep an idle
       lane's clock running
   * - seed 1 #20, seed 3 #109, seed 4 #108, seed 7 #108
     - the A-rows and C-values present flags and their last-fetch terms, which
       never start a group early because the B columns always arrive last
   * - default #105, seed 7 #94
     - the A-done and B-done bits of a job, read again only after the slot has
       retired
   * - seed 3 #3
     - bit 8 of the output counter, which stops at 255
   * - seed 4 #29, seed 4 #101
     - the running term of the C release and the group-start term of the step
       select, whose values the idle state already holds
   * - seed 2 #99, seed 5 #12
     - the length of the core's quiet window after a ring reset, shorter than
       the ring's first possible change

These reasons were reached by reading the RTL and the schedule, not proved.
Assertions or a formal proof of the unreachable states would settle them and
were not written.
