.. ---------------------------------------------------------------------
.. memory.rst: memory of the sign-off runs side by side
.. ---------------------------------------------------------------------

==============================
Memory of the sign-off runs
==============================

1 Measurement
=============

The 800 MHz recording run of the ECO'd top of release 1.2 was stopped by
the kernel for want of memory while the release run's slice runs shared
the machine, four sign-off runs in all. The recording run of release 1.3
(``make signoff SIGNOFF_RUN=record`` at commit 8771c77) was therefore
watched by ``scripts/memory_watch.py``, which sums the resident memory of
each run's process tree every 5 s and reads the memory in use on the
machine. A second build of the top and its ECO, from a clone of the same
commit, ran beside the slice's runs, as ``make signoff`` now starts it on
an empty build folder. Resident memory counts shared pages once for each
process, so the group figures are upper bounds. The samples are in
runs/memory_record13.csv.

=====================================  =========  ===========================
run                                    peak GiB   at
=====================================  =========  ===========================
``irf_slice_eco`` (4 jobs)             15.18      3,256 s
``irf_slice_eco_900`` (4 jobs)         18.43      1,002 s
``irf_top_eco`` (4 jobs)               14.71      5,018 s
``irf_top_eco_900`` (4 jobs)           14.48      5,778 s
top and ECO build (8 threads)          2.82       1,213 s
slice runs and top build together      32.19      962 s
top runs together                      24.37      6,343 s
machine in use                         33.60      962 s
=====================================  =========  ===========================

The machine has 47 GiB. Each figure is of one run on this machine; the
peaks of other runs may fall elsewhere.

2 Runs side by side
===================

``make signoff`` starts at most two sign-off runs at a time: the slice's
two grades beside the build of the top and its ECO (32.2 GiB), then the
top's two grades (24.4 GiB). A third sign-off run, at 14.5 to 18.4 GiB,
beside either pair would pass 47 GiB, which is what happened to the
release 1.2 recording run (a top pair and a slice pair). So the release
run of release 1.3 runs alone on the machine, and no other sign-off run
is started beside ``make signoff``.

3 Recording run of release 1.4
==============================

The recording run of release 1.4 (``make signoff SIGNOFF_RUN=record`` at
commit 3f54b6e) was watched in the same way, with one group for the
recovered slice's two runs, one for the two runs of the top on it, and
one for the layout and synthesis steps. The slice pair ran beside the
slice ECO stage, the top's GDS and its views, which their content stamps
mostly took as built. The samples are in runs/memory_record14.csv.

=====================================  =========  ===========================
group                                  peak GiB   at
=====================================  =========  ===========================
recovered slice runs, both grades      34.34      885 s
top runs on it, both grades            22.59      5,477 s
layout and synthesis steps             1.55       55 s
machine in use                         35.15      885 s
=====================================  =========  ===========================

The slice pair peaks 2.2 GiB above release 1.3's with the top's build,
within the 47 GiB of the machine, and the top pair 1.8 GiB below. A
release run, which builds the top from an empty folder beside the slice
pair, adds the 2.8 GiB of that build (section 1), about 37 GiB in all.
The release run keeps to two sign-off runs at a time and runs alone.
