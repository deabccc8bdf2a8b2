.. ----------------------------------------------------------------------------
.. release_targets_bad_input.rst    Release targets check on a bad input
.. ----------------------------------------------------------------------------

=====================================
Release Targets Check on a Bad Input
=====================================

``make check-targets`` judges the release targets that the sign-off has no
figure for (``tests/release_targets.toml``) from the final stage's summary,
the ECO's buffer table and the path report. A copy of the final summary of
the current build, with the SS spread of ``clk_core`` set to release 1.0's
80.4 ps, was given to it and the check failed as it must:

.. code-block:: text

   FAIL clock_spread_ss_ps 80.4 outside max 50.0
   5 of 6 targets judged without a failure

On the unchanged build it passed, with the uncommon clock path listed as
open:

.. code-block:: text

   PASS clock_spread_ss_ps 46.9 within max 50.0
   OPEN uncommon_clock_path_ps 137.1 against max 89.35: ...
   PASS hold_buffers 594 within max 900
   PASS spare_hold_buffers 0 within max 0
   PASS placed_cells 86609 within max 87787
   PASS slvt_share_pct 8.9 within max 9.0
   6 of 6 targets judged without a failure

A missing file or a line that does not match also fails it. An open target
that is met fails too, so that its entry is taken out.
