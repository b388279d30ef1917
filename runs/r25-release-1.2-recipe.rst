.. ============================================================================
.. r25-release-1.2-recipe.rst : release 1.2 checked out as a new user would
.. ============================================================================

==============================================================
r25: release 1.2's rebuild commands in a worktree with no lock
==============================================================

From release 2.0 the lock holds release 1.2's testbench, while release
1.2's commit ``19a628c`` still carries release 1.1's testbench and builds
release 1.2's as a patched copy. *Releases*, section 3.1 therefore
rebuilds release 1.2 in a worktree whose parent folder holds no locked
files. r25 followed those commands from a new worktree of ``19a628c`` with
an empty build folder, as far as the checks of the function::

   make eco1-src
   signoff run signoff/ipm.toml --only lock,design,bench --out build/recipe/ipm -j 3
   signoff run signoff/ipm_eco1.toml --only lock,design,bench --out build/recipe/ipm_eco1 -j 3

The lines below are from its log (2026-12-28, 07:43 UTC).

.. code-block:: text

   signoff 1.6d: ipm (block, ihp-sg13g2); logs in build/recipe/ipm
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 22 s
   SIGNOFF PARTIAL ipm (not signed off): 2 passed; not applicable: lock; ...
   signoff 1.6d: ipm_eco1 (block, ihp-sg13g2); logs in build/recipe/ipm_eco1
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        19 of 19 items passed, 22 s
   SIGNOFF PARTIAL ipm_eco1 (not signed off): 2 passed; not applicable: lock; ...

Both levels' benches pass, with release 1.2's figures (veto latency 9.74
cycles, result latency 1.45 turns, 330 slots, 100% of updates). The
layout stages and the other checks were not run; release 1.2's layout and
its sign-off are run r23's.
