signoff-schedule-1
==================

``make signoff`` ran its steps one after another and left the ``--release`` runs, ``make handoff`` and ``make handoff-compare`` to separate commands, which release-1 and release-2 could not fit into one session.
It is now the release run, with its steps side by side in ``scripts/signoff.sh`` at pinned thread counts (schedule in ``flow/README.rst``, "Release run").

The schedule was run with ``SIGNOFF_STUBS`` set to a folder of stand-in scripts, so no tool ran.
Each stand-in printed its command line, slept one second for each minute of the step's wall time in ``flow/README.rst`` (the top's 128 minutes split as 70 up to global route and 58 after it), and printed a passing last line.
The output below, with some rows left out, therefore reads in minutes where it says seconds:

.. code-block:: text

   signoff: started ... UTC, 12 threads at most, then 15
   step               threads     start       end      wall  result
   top_synth                4   0:00:00   0:00:05   0:00:05  PASS
   slice_tree               4   0:00:00   0:00:10   0:00:10  PASS
   slice_layout             8   0:00:10   0:00:38   0:00:28  PASS
   top_route_global         4   0:00:10   0:01:20   0:01:10  PASS
   signoff_slice            4   0:00:38   0:01:13   0:00:35  PASS
   top_layout               8   0:01:20   0:02:18   0:00:58  PASS
   signoff_top              8   0:02:19   0:03:44   0:01:25  PASS
   handoff_compare          4   0:02:42   0:02:58   0:00:16  PASS
   flat_timing              4   0:03:44   0:04:34   0:00:50  PASS
   run                          0:00:00   0:04:34   0:04:34
   21 passed, 0 failed

The stand-ins' logs gave each step's command, among them (with the default build folder in place of the scratch folder that these runs used) ``make -o build/macsec_slice/cts.odb top-route-global`` and ``signoff run signoff/macsec_top.toml --release -j 8 --out build/signoff/macsec_top``.
The sum of the threads of the steps running at once, taken from ``steps.tsv``, peaked at 15 after the top's layout.
``make -n`` on the top's targets with ``-o build/macsec_slice/cts.odb`` lists no slice stage or stamp, and without it lists every slice stage through the tree.

======================================  ======================  ==============
``make signoff``                        before                  now
======================================  ======================  ==============
steps                                   16, one at a time       21
sign-off                                without ``--release``   ``--release``
hand-off and its comparison             separate commands       steps
threads at once, at most                8                       15
the 21 steps, from release-2's times     about 7 h 21 min        about 4 h 33 min
======================================  ======================  ==============

Three more runs of the stand-ins checked the failures:

* ``ir_drop`` and ``flat_timing`` failing and ``signoff_top`` ending on SIGNOFF OPEN with exit 0: ``18 passed, 3 failed``, with ``clock_tree``, ``handoff`` and every other step still run.
* ``slice_layout`` failing: ``4 passed, 17 failed``, where ``top_synth``, ``slice_tree``, ``top_route_global`` and ``top_ir`` ran and every step that reads the slice's layout printed ``not run, input step failed: slice_layout`` (or ``slice_layout top_layout``).
* ``CHECK_THREADS=8``: ``signoff: 16 and then 27 threads at once, more than 15 cores`` and ``0 passed, 1 failed`` before any step started.

``make signoff-checks`` with a stand-in ``openroad`` and ``sta`` on an empty build failed all six checks, each with its own last line, and printed ``0 passed, 6 failed``.

Not checked: no tool ran, so the wall times are release-2's figures with the slice's tree stage (10 min), the top's synthesis, the top's IR run and the checks other than flat timing assumed.
The memory of the sign-off runs, the hand-off and the simulations side by side was not measured; only the two routers (about 15 and 19 GB) are known, and they never run together.

A second version runs every step even when an input step failed (its log names the failed step), moves the clock tree check to the end of the hand-off lane, and runs the flat timing check after the top's sign-off with two sessions of 4 threads at once (``--jobs 2``), taken as 25 minutes.
With ``slice_layout``'s stand-in failing, every later step ran and the run closed ``20 passed, 1 failed`` in 51 s at a fifth of the scale above (0.2 s a minute), so the longest chain is about 4 h 15 min at full scale.
