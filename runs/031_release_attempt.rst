.. ----------------------------------------------------------------------------
.. 031_release_attempt.rst  First release run of release 1.2, run 031
.. ----------------------------------------------------------------------------

==================================================
Run 031: first release run of release 1.2, failed
==================================================

1 Purpose
=========

Run 031 was the first release run of release 1.2: one ``make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from a fresh clone of commit
5f422d6, with build/ a link to an empty folder, beside other runs on the
same machine. It did not give a release, and is kept here as a failed run.

2 Result
========

The ECO'd top ``hau_eco`` gave SIGNOFF FAIL with 23 checks passed. Besides
its three open goals (signoff/pending), the checks drc, clocks, sdc,
constrained and exceptions ended in ERROR, the last four together after
1,671 s, and the record check found 14 of 15 figures within their
tolerance. The frozen, slack, power, IR and routing checks passed. The
partition's verdict was not read.

The build and its logs were lost when the build machine was replaced
before they were read, so neither the cause of the errors nor the figure
that the record check rejected is known. The errors came while the run's
12 jobs shared the machine with other runs, and the four timing checks
ended together. Run 033, on a commit with the same design, constraints and
sign-off configuration, ran with 8 jobs and nothing else on the machine at
first, and every one of these checks passed there, the record check
included (19 of 19 figures). That the errors were time-outs under load is
a likely reading, and was not shown.

The own check power_groups would have failed in this build too, since the
cell class rules of 5f422d6 fitted no class to the ECO's copied gates
(run 030). Commit 5271d9f fixed the rules.
