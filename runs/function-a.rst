function-a: function checks of 66bc7bb and the next-entry mutant
================================================================

Why
---

A one-line change to ``pattern_replay``, the OR in ``entry_next_last`` made an AND
(``~has_two & (quota_q == 6'd1)``), passed all twelve bench runs on the sign-off seed. The region run gained
a next-entry section in 66bc7bb (Runs in the verification document); this record holds the runs that judged
it. No RTL changed.

The runs
--------

``make function`` of 66bc7bb (``signoff run signoff/veery_pf.toml --only lock,design,bench,coverage,mutants``,
in a build folder under ``/var/cache``): status 0, 2 min 37 s, 2.5 GB peak. Excerpt of its log and report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 155 s
   lines     99.766 % (at least 90), 851 of 853 covered
   branches  98.824 % (at least 90), 252 of 255 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 23 (all): rtl/issue_queue.sv:316: u_issue_queue.count_option[33] stuck at 0

The mutant and its two halves were each run by ``signoff run signoff/veery_pf.toml --only bench`` on a
scratch copy of the repository at 66bc7bb with the one line of ``rtl/pattern_replay.sv`` changed (copies not
kept), and the bench binary that each run built was run again with ``+test=region +seed=N``. The unchanged
RTL's binary passed the region run on seeds 2 to 11.

==============================  ==========================  ===========================================
line 180 of ``pattern_replay``  sign-off seed               ``+seed=2`` to ``+seed=11``
==============================  ==========================  ===========================================
``~has_two & (quota_q == 1)``   region fails, both pairs    region fails on all ten; first in the four
                                of the next-entry section   triggers in consecutive cycles on seeds 2, 3,
                                (11 other runs pass)        4, 7, 9, 10, 11, else in the first pair
``~has_two``                    region fails, second pair   region fails on 2 to 6 (seeds run), second
                                only                        pair
``quota_q == 1``                region fails, first pair    region fails on 2 to 6 (seeds run); first in
                                only                        the consecutive triggers on 2 to 4
==============================  ==========================  ===========================================

On the sign-off seed the first pair gives the unexpected request ``10c93916cd00`` (offset 0 of the second
hit's region) and the second pair four lines past a degree of 1 (``121fb516cf63``, ``121fb516cf79``,
``121fb516cf7b``, ``121fb516cf7e``).

What it decided
---------------

The section stays in the region run, and the figures of the function checks are unchanged by it. It has run
on RTL only: no gate-level simulation of either level has run with it.
