Sign-off from a clean checkout
==============================

``make signoff`` was started once in a fresh clone of commit ``95e51c2``,
with an empty build folder. It synthesized the RTL, ran the layout flow to
GDS, proved the routed netlist equal to the RTL, wrote the supply feed
points, ran the whole sign-off and then the project's own checks. It took
13 min 17 s on 8 cores.

::

  route: passed
  equivalence: passed
  power-sources: passed
  signoff: passed
  four-state: passed
  turnaround: passed
  floorplan: passed
  scan-shift: passed
  views: passed
  9 passed, 0 failed

The sign-off verdict was ``SIGNOFF PASS pdaf: 29 passed``, and the record
check found the 17 figures within 2% of ``runs/signoff.csv``: setup
+1.153 ns, hold +0.096 ns and 84.8 mW, the same as the run that recorded
them. The regenerated feed points were equal to the committed ones.

The clone stood where no project lock was beside it, so the lock check was
not applicable there. It passes in the working repository.
