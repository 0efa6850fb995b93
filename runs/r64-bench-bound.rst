=====================================================================
r64: miss-response bound check judged from the ports, and sign-off
=====================================================================

The testbench's miss-response bound check (``doc/interface.rst``, *Timing*) failed the ``flush`` run of the
1 GHz grade at commit ``9dcf6be``, in the sign-off's bench and coverage checks::

    BENCH FAIL port 0 tag 1 vpn 1e0f300835 FAULT left in cycle 16912, 70 cycles after cycle 16842 (walk answer 16830,
    handshake 16838), above 37 for 4 miss responses ahead

Commit ``c681b81`` changes how the testbench judges the bound. The RTL, the constraints and the layouts are those of
release 1.6.

The two cases
-------------

Both failures were the testbench's, and both were read from the walker trace of the run (``+trace``) and, in a
scratch copy of the testbench outside the project, from the lookup pipeline's S3 stage.

- ``flush``, 1.0 ns, seed 12. Lookup tag 1 (access 0000) was accepted in cycle 16838, after miss-queue entry 2 had its
  FAULT for access 0000 answered (walk answer 16830). It joined the entry while the entry walked again for access
  0001 (request 16842, answer 16868), then waited for the entry's third walk (access 0000, request 16874, answer
  16908), and left 4 cycles after that answer. The testbench tied it to the first FAULT. An entry walks again only
  after the waiters that a FAULT answers have left, and frees only with no waiter left, so a later demand walk with
  the same ID now ends an answer's claim on later responses.
- ``flush``, 1.0 ns, start seed 20 and bench seed 120, found by the sweep below. Lookup tag 49 of port 1 (accepted in
  cycle 14114) was issued only after a hold of port 1 had ended: its S3 cycle was 14139, and it left in line in cycle
  14140 with a permission FAULT from the translation answered in cycle 14119. The testbench took its S3 cycle at the
  earliest, 14117, and timed it as a miss response: 21 cycles against 16.

The check now fails a response that is over the bound from the earliest S3 cycle only if it is also over it from the
latest S3 cycle that the ports allow, two cycles before the answer of a lookup of the same port accepted after it. A
permission FAULT over the bound that may be the in-line answer of a lookup issued after its walk answer is not judged,
unless a lookup of its port accepted later had its HIT first. Each run prints how many responses each case took.

Runs
----

The 12 runs of the sign-off's bench pass at 1.25 ns and at 1.0 ns, with no response left undecided and no permission
FAULT left as a possible in-line answer. The ``flush`` run leaves 26 RETRYs of a flush untimed at each period, and
the ``starve`` run reaches 9 of 9 cycles at k = 0. A copy of the RTL that takes a starved response's slot after 7
cycles instead of 4 fails the ``starve`` run at both periods, from the latest S3 cycle::

    BENCH FAIL port 1 tag 77 vpn 1fe0000000 FAULT left in cycle 711, 12 cycles after cycle 699 (walk answer 699,
    latest S3 666, handshake 663), above 9 for 0 miss responses ahead

Sweep
-----

``scripts/bench_sweep.py`` ran the bench that CI built from ``c681b81`` on every test at 1.25 ns and 1.0 ns, from
start seeds 1 to 300 with bench seeds 101 to 400: 7,200 runs, 7 minutes on six jobs.

- 7,198 runs passed, and no run failed the bound.
- 15 ``flush`` runs left one permission FAULT each as a possible in-line answer, and one ``workload`` run (1.0 ns,
  seed 246) left one FILLED undecided. In that run the pipeline's S3 stage showed the lookup's S3 cycle at 6679,
  five cycles after the earliest estimate, and its answer 6 cycles later, within the bound of 9.
- Two ``workload`` runs at 1.25 ns (seeds 48 and 128) fail the lookup-rate window, because a promotion falls between
  the counter reads at the window's start or end. The failure message prints garbled, because its format string is
  a concatenation that the simulator does not take as a format. The sign-off's own ``workload`` run (seed 1) does
  not meet it.

``r64-bench-sweep.csv`` lists the runs that failed or left any response undecided, taken from the script's
``sweep.csv``, with the two failures' messages read from the numbers that they print. The sweep ran as::

    signoff run signoff/stlb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/function
    python3 scripts/bench_sweep.py --bench build/signoff/ci/function/bench/obj/bench --out build/sweep64 \
        --seeds 300 --jobs 6

Sign-off
--------

``make signoff`` ran on a clean checkout of ``c681b81`` with an empty build folder, in 128 minutes, with CI on
another clean checkout and the sweep above beside it for their first minutes. It built and signed off the 800 MHz
tile, then the 1 GHz grade, then the compact tile, each with its own checks, and ended with exit status 0. It did not
use the release bars.

============  ================  ===========================  ==================  ==========  =========  ========
Tile          DEF               Sign-off                     Faults, record      Setup, SS   Hold, FF   Checks
============  ================  ===========================  ==================  ==========  =========  ========
800 MHz       ``eb675a1a...``   SIGNOFF PASS, 30 checks      8 of 8, 22 of 22    +151.7 ps   +17.1 ps   passed
1 GHz         ``a6f569da...``   SIGNOFF PASS, 30 checks      2 of 2, 22 of 22    +62.7 ps    +25.0 ps   passed
Compact       ``8d24c2fd...``   SIGNOFF PASS, 30 checks      2 of 2, 22 of 22    +177.0 ps   +20.8 ps   passed
============  ================  ===========================  ==================  ==========  =========  ========

Each tile has one more fault that is planted only at a release. Every DEF equals the one of r60, and so do the slacks
and the standard-cell power (7.725, 9.353 and 7.383 mW), so the pictures of r60 (``r60-800mhz.png``, ``r60-1ghz.png``
and ``r60-compact.png``) show these layouts. The lock check was not applicable in the clone, which lay outside the
folder that holds the locked limits. The grade's bench and coverage checks, which failed at ``9dcf6be``, read::

    PASS  bench        16 of 16 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 584 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release

Each tile's mutation check passed with 100% of all mutants and 95% in control logic, mutant 111 surviving as in r62.
The bench and the gate-level simulations of the 800 MHz tile and the grade, 216 runs, printed no undecided response
and no possible in-line FAULT over the bound.

What was not run
----------------

The release run (``--release``) and the proofs outside CI were not run again, because neither the RTL nor the
layouts changed after r62.
