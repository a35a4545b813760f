Mutant survivors of the top's bench
===================================

The sign-off mutant check on the top passed at its bar, 26 of 30 in the
general draw, with seven survivors. The testbench at commit 05285a8 was
extended at commits 5fec62f and 8279cb0, and the survivors' outcome is kept in
Verification, section Mutants. Each new check was shown to
fail on a copy of the RTL with the mutation applied by hand, in the same
Verilator build as the bench, and to pass on the real RTL.

Cause and fix
-------------

The ``ERROR`` clear crosses to ``clk`` as a toggle. A toggle that falls back
after the write clears the register a second time two ``clk`` cycles later,
which only matters for an error raised between the two clears. No run raised
an error near a clear. The errors run now races the clear against one-beat bad
slots on all four carriers and reads ``ERROR`` in the ``axi_clk`` cycle after
the write::

   clear round 2: ERROR reads 0001 after the write and 1111 later    (RTL)
   clear round 2: ERROR reads 0001 after the write and 1100 later    (mutant)
   ERROR cycle 35648: ERROR bits 0001 read set after the clear in round 2, then clear (1100) with no write

The classifier's power divider and the projection's score compare are exact
only in corners that random cases almost never reach: a quotient whose
remainder reaches zero, and two hypotheses with the same score. A search of
the generator's seeds with the model found both on carrier 0 of a rank-1
noiseless QPSK case over H entries of -1 and 0 (case ``tiny_channel``, seed
0x401). The modulations run sends its slot twice so that each PRG passes
through both divider lanes::

   ERROR cycle 28735: lookup carrier 0 PRG 3 returned 246e0cd9f, expected 2435f969f    (compare)
   ERROR cycle 35454: lookup carrier 0 PRG 2 returned 275649a1f, expected 275649a9f    (lane 1 divider)

The other four survivors change no output, for the reasons given in
Verification, section Mutants. All 12 runs pass with each of them applied.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - ``ifc_axil_regs`` clear toggle stuck at 0 when held
     - survived
     - errors fails (2 checks)
   * - ``ifc_proj_column`` constant bit 4 in carrier 0's first-layer compare
     - survived
     - modulations fails (2 lookups)
   * - ``ifc_classifier_divider`` lane 1 power divider carry-in stuck at 0
     - survived
     - modulations fails (1 lookup)
   * - ``ifc_moment`` carrier 2 ``m2[12]`` inverted while held
     - survived
     - equivalent, passes all runs
   * - ``ifc_proj_mac`` carrier 1 ``diff_valid`` inverted
     - survived
     - equivalent, passes all runs
   * - ``ifc_proj_direction`` carrier 1 ``state == ROTATE_WAIT`` stuck at 1
     - survived
     - equivalent, passes all runs
   * - ``ifc_classifier`` ``post_take`` stuck at 1 for ``write_prg``
     - survived
     - equivalent, passes all runs

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - errors
     - 35,324
     - 36,244
   * - modulations
     - 21,916
     - 35,468

The sign-off mutant check at commit dd9831d (``--only bench,mutants -j 2``)
now reads::

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (4 others proved equivalent)

against 26 of 30 and 17 of 20 before, with the same draw. It names 28, 90, 92
and 101 as the remaining survivors, which are the four equivalent ones.

The twelve runs took 63 s before and 65 s after in the sign-off's bench check,
against 40 s. Wall times on the shared machine vary by several seconds from
run to run, and the workload run alone takes about 30 s of them.

Not checked
-----------

The four equivalent mutants rest on the argument in Verification,
section Mutants. No formal proof was run on them, and the sign-off tool still counts
them as survivors.
