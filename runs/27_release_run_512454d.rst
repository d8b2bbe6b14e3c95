===============================================
Run 27: Release Run of 512454d, Routed Balance
===============================================

1. Purpose
==========

Run 27 is the release run of commit 512454d: one
``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone with an
empty build folder, from synthesis to the view read-backs. It carries
every mend since release 1.3 (Hillstar-MXU Specification):

- the ring node's write crossing and the core's side of it (commits
  40a4172 and 610a4ed, section 2.3, run 25, section 1);
- the repair rounds on the routed database planned on every track, and
  one more electrical repair on the final global routes (commit 55da459,
  section 10.1, run 23);
- the clock tree balanced on the placement's timing, with each bank's
  branch one level up (commit ffd42c9), and balanced again on the global
  routes with its buffers sized, in a stage whose routes the repair of
  global routing keeps (commits db977fe and 512454d, section 10.2, run 25,
  section 4).

Its front end and clock tree stage equal run 25's: run 26, the release run
of db977fe, gave the same tree report and slack as run 25 before it was
stopped for commit 512454d, and the tree stage's code did not change.

2. Progress
===========

The stages that completed are listed below in seconds
(``build/flow/stage_times.txt``).
