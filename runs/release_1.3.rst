==============================================================================
Release 1.3 build
==============================================================================

Release 1.3 adds the unit checkers, the corrupt case and the clock record
to release 1.2 and changes no file of rtl/, constraints/ or the layout
flow, so its build gives run 25 again. This record holds what of the
release build was run by the end of the work on it. The release run of
1.3 has not been made, and release 1.3 is not yet named by a commit.

1 Build
=======

A clean clone of commit 6e1142a, the design files of release 1.2, built
the layout and the views with ``build`` linked to an empty folder (``make
final views``, four layout threads as pinned, 33 minutes). The clone was
then brought to commit 0b7ae7c, whose design, constraint and flow files
are the same, and ``make signoff`` found every layout stage up to date by
its content stamps, checked the power sources and ran ``signoff run
signoff/cobalt_wme.toml -j 4 --record``. That run took from 12:31 to 14:41
and ended as follows.

::

  PASS  slack        36 of 36 items passed, 3138 s
  PASS  gatesim      24 of 24 items passed, 3582 s
  PASS  drc          3 of 3 items passed, 4219 s
  OPEN  mutants      1 of 2 items passed, 4906 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of release 1.2 (setup +49.0 ps, hold +9.5 ps, 50.498
mW, 93,059 synthesized cells by the sign-off's count, die 47,057 um2), and
the runs/signoff.csv that ``--record`` wrote equals the committed one byte
for byte. The mutant check drew the same mutants as runs ``so/before`` and
``so/after`` and left the same survivors (doc/verification.rst section 8.3).

2 Not run
=========

``make checks``, the second part of ``make signoff``, was still running
when the work stopped, so ``make signoff`` has no exit status for this
build. The release run (``signoff run signoff/cobalt_wme.toml --release``
on the same build) was not started. Both belong to the release of 1.3,
which must be built again from a clean clone of its commit if the build is
gone.
