.. ============================================================================
.. r16_rebuild.rst : run R16, maribor_hdc rebuilt from a clean checkout
.. ============================================================================

=========================================================
R16 Clean Rebuild of maribor_hdc after the Derivative Work
=========================================================

1 Purpose and Start
===================

Release 1.2's database (run R14) was built partly from commit c946ce4 and
partly from commit 04b7203 (run R14's record, section 9). The work on the
derivative maribor_hdc16 then moved the RTL into one source for both
sizes, the constraints and sign-off configuration into shared files and
the own checks onto the block being built. Run R16 shows that maribor_hdc
still builds to release 1.2 from the repository alone.

R16 is one `make signoff` of maribor_hdc, with no stage resumed, in a fresh
clone of commit 4dce545 whose build folder was empty, at eight threads. It
started at 04:03:56 UTC and ran beside the derivative's run R15 (six
threads). The two blocks' detailed routes take one lock, since two exceed
the machine's memory (commit 1b7885a), so R16's routing waited for R15's
where the two met. A first start from commit 1b7885a at 03:45 was stopped
by hand in the clock tree stage, so that the rebuild would run the commit
that added the derivative's remaining configuration; nothing of it was
kept.

@@COMMITS@@

2 Stages Against R14
====================

The figures come from the flow's own reports (slow corner for setup, fast
for hold, 5% OCV), as in run R14's record, section 4.

@@STAGES@@

3 Sign-off and Own Checks
=========================

@@SIGNOFF@@

4 Open Items
============

@@OPEN@@
