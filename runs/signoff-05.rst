signoff-05: sign-off and release bars at fe848c3 on the build of signoff-04
============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ``fe848c3``, whose ``build/`` was a copy of the
build of ``signoff-04``. ``fe848c3`` commits the hand-off views of ``signoff-04`` to ``views/``, renews
``signoff/pending`` from ``signoff-04`` and makes ``check-no-512-all`` leave out the sign-off run's folder of
planted faults; it changes no input of any stage, so every stage and the views were taken as built, and the
sign-off command and the own checks ran again. ``signoff run signoff/maroon_dpd.toml --release`` ran beside it
in the same clone on four cores, with its own ``--out``.

Sign-off
--------

::

    SIGNOFF OPEN maroon_dpd (not signed off): 28 passed; open: slack, clocks, electrical; not applicable:
    frozen, levels, record

Every check that fails is on ``signoff/pending``: setup -0.242 ns on 2 endpoints, two register clock pins over
150 ps at tt, and the slew and capacitance pins of ``signoff-04``. ``rebuilt`` (6 of 6: the committed LEF,
three Liberty files and two SDCs against the build's views), ``antenna`` and the rest pass. The figures equal
those of ``signoff-04``, since the database is the same; ``runs/signoff.csv`` is this run's record.

Release bars
------------

::

    SIGNOFF FAIL maroon_dpd (not signed off): 28 passed; failed: slack, clocks, electrical, faults; not
    applicable: frozen, levels

Under the release bars an open item fails, so slack, clocks and electrical fail as they are open above. The
release bars also plant the faults marked ``release = true``; 12 of 13 were caught. The one missed:
``weak_clock_buffer: the command exited with 0 and did not print 'FAIL clocks func ss_100C_1v60'``. Its
planted input swapped the leaf buffer with the most register clock pins for ``clkbuf_1``; with leaves of at
most eight sinks (``cts-05``) that leaf stays under the 1.0 ns limit at ss. The input now swaps every clock
buffer that drives another clock buffer (``3848a71``); run by hand on a copy of this database it gives
``FAIL clocks func ss_100C_1v60 ... 1519 pins over limit``, where the unchanged database passes at ss. The
release bars have not run again since. The run noted that its copies of the project lack 41 built files over
1 MB, which a fault's ``needs`` adds where it reads them; this fault names the final database, the ss SPEF
and the ss Liberty file.

Own checks
----------

``make signoff`` ended with ``10 passed, 1 failed``: finish, views, the sign-off run (``SIGNOFF OPEN`` counts
as passed, its exit status being 0), ``scan-sim``, ``reset-x``, ``latency`` (12 cycles), ``check-utilization``,
``check-floorplan``, ``check-no-512-all`` (with the faults folder left out) and the port-distance report
passed. ``check-clocks`` failed 2 of 6 sessions, tt in both modes with the two pins of ``signoff-04``, under its
row in ``signoff/pending``.
