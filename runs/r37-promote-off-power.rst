======================================
r37: power with CTRL.PROMOTE_EN at 0
======================================

Release 1.2 answers a lookup that hits the prefetch buffer from the buffer, and promotes the entry into the main
array only while ``CTRL.PROMOTE_EN`` is set. With the bit at 0 an entry stays in the buffer after its hit, so the
buffer holds more valid entries and its banks are read on more lookups (review row E10). Every earlier power run
used the reset value. This run measures the release 1.2 ECO layout with the bit cleared right after reset, against
the same layout with the bit at its reset value, on the same netlist and with signoff 1.6d.

Both runs read the release layout (DEF ``e7822a38...``) and the synthesized release netlist (``323db0c1...``), which
``report.json`` lists as the same inputs in both folders. They ran on the working state after ``2e34f9c``, with the
testbench, configuration and script changes below not yet committed.

Set-up
======

The testbench takes ``+promote_en=0``, with which the workload test writes CTRL once after reset with
``PROMOTE_EN`` cleared and ``PF_EN`` and the other fields as they read. The write goes through ``apb_write``, so the
register shadow and the counter checks follow it as they follow any CTRL write. Without the plusarg the bench is
unchanged. Its twelve runs gave the same logs as the committed bench in the simulator, line for line, on release
1.2 and on release 1.1, and passed the sign-off bench check of both configurations. On release 1.1, which has no
``PROMOTE_EN``, the plusarg only adds a write of the reset value.

``signoff/stlb_promote_off.toml`` includes ``signoff/stlb.toml`` and adds only ``[power] workload``, which takes the
plusargs of the release workload run and adds ``+promote_en=0``. The layout, netlist, corner, period and window are
therefore those of the release configuration. ``make power-promote-off`` runs the power check on it and then
``scripts/power_events.py``, which reads the macro accesses and the counted events from the activity of the run.

Results
=======

The sign-off power check passed in both runs, at TT in mode func, over the whole workload run::

    PASS  power        4 of 4 items passed, 411 s
    total 30.37 mW on the run test=workload,seed=1, mode func, corner TT

    PASS  power        4 of 4 items passed, 399 s
    total 30.22 mW on the run test=workload,seed=1 +promote_en=0, mode func, corner TT

=========================  ==============  ==============  ========
Sign-off power             PROMOTE_EN 1    PROMOTE_EN 0    Change
=========================  ==============  ==============  ========
power_mw                   30.375          30.220          -0.155
macro_power_mw             22.757          22.695          -0.062
power_mw - macro_power_mw  7.617           7.525           -0.092
clock_power_mw             2.842           2.811           -0.031
sequential_power_mw        3.133           3.099           -0.034
combinational_power_mw     1.643           1.615           -0.028
workload_ns                9,667.5         9,757.5         +90.0
workload_energy_nj         293.65          294.87          +1.23
=========================  ==============  ==============  ========

The standard-cell power with the bit at 0 is 7.525 mW, which meets the goal of at most 9.79 mW by 2.27 mW.

The run with the bit at 0 is 90 ns (72 cycles) longer, mostly because the CTRL write delays the warm-up by 70 ns.
At the idle standard-cell power of 0.727 mW, these 90 ns alone lower the run's average by about 0.06 mW. The own
idle check (``make check-power``) compares a fixed window of 3,749.1 ns inside the workload, so it is the closer
comparison of the traffic itself:

=========================================  ==============  ==============
Own check, TT                              PROMOTE_EN 1    PROMOTE_EN 0
=========================================  ==============  ==============
Standard cells in the workload window      8.554 mW        8.524 mW
Macros in the workload window (Liberty)    16.188 mW       16.202 mW
Standard cells in the idle window          0.727 mW        0.727 mW
Idle share of full load (limit 15.0%)      8.5%            8.5%
=========================================  ==============  ==============

The bench logs on the final netlist and the counters read from the activity give the traffic. The window counts
are those that the bench prints for the rate window. The whole-run counts come from the toggles of each counter's
lowest bit, which for ``LOOKUPS`` agree with the lookups that the bench answered.

=========================================  ==============  ==============
Bench and counters                         PROMOTE_EN 1    PROMOTE_EN 0
=========================================  ==============  ==============
Lookup rate (FIGURE lookup_rate_pct)       100.00%         100.00%
Rate window, cycles                        3,424           3,424
Rate window, lookups                       3,231           3,282
Rate window, INSTALLS                      82              66
Rate window, PROMOTIONS                    35              0
Rate window, FILLS                         38              38
Whole run, LOOKUPS                         4,486           4,542
Whole run, HITS_MAIN                       3,700           3,793
Whole run, HITS_BUFFER                     35              34
Whole run, PROMOTIONS                      35              0
Whole run, INSTALLS                        735             711
Whole run, FILLS                           42              40
=========================================  ==============  ==============

=========================================  ==============  ==============
Prefetch buffer banks, whole run           PROMOTE_EN 1    PROMOTE_EN 0
=========================================  ==============  ==============
Bank 0 reads                               349 (0.045)     1,230 (0.158)
Bank 0 writes                              42              40
Bank 1 reads                               42 (0.005)      40 (0.005)
Bank 1 writes                              0               0
Bank 0 instance power (Liberty)            2.0411 mW       2.0410 mW
Bank 1 instance power (Liberty)            2.0331 mW       2.0232 mW
=========================================  ==============  ==============

Reads per cycle are given in parentheses. A promotion clears its buffer entry, so with the bit at 1 few sets keep
a valid way and bank 0 is seldom read. With the bit at 0 the filled entries are not cleared by their hits, and
bank 0 is read on 3.5 times as many cycles. A fill takes the lowest invalid way, and no set had ways 0 and 1
both valid at a fill, so bank 1 was never written in either run and its reads are fill reads only.

The bank reads did not show in the power. The Liberty views of ``fakeram7_64x256`` charge a fixed energy on each
``clk`` edge, with no condition on ``ce_in``, so a macro's power follows its gated clock and not its reads. Every
macro lost about 0.01 mW, bank 1 and the predictor table included, because the macro clocks ran 6,871 cycles in
the longer run against 6,843, which is a 0.5% lower rate. The standard-cell change is likewise mostly the nearly
idle 90 ns in the average.

The traffic is not paired. The bench draws its random lookups as it runs, so after the 72-cycle shift and the
missing promotions the draw differs (faults 23 against 17, demand walks 90 against 59). Fewer promotions also evict
fewer warm pages from the main array, which can account for part of the drop in INSTALLS, and the two causes were
not separated.

Commands
========

Both runs were made with four threads, one after the other. The make calls name a build folder of their own,
because make remakes the set-up that ``flow/backend.mk`` includes, which would touch ``build/stlb``::

    signoff run signoff/stlb.toml --only power -j 4 --out build/signoff/promote_on
    python3 scripts/power_events.py --run build/signoff/promote_on --config signoff/stlb.toml
    make power-promote-off BUILD=build/promote_power
    make check-power BUILD=build/promote_power CHECK_DIR=build/promote_power/ratio_on CHECK_THREADS=4
    make check-power BUILD=build/promote_power CHECK_DIR=build/promote_power/ratio_off CHECK_THREADS=4 \
      WORKLOAD_ARGS="+test=workload +seed=1 +promote_en=0 +period_ns=1.25"
    signoff run signoff/stlb.toml --only design,bench -j 4 --out build/signoff/promote_bench
    signoff run signoff/stlb_base.toml --only design,bench -j 4 --out build/signoff/promote_bench_base

The workload with the bit at 0 also passed on the RTL in the simulator, with the same window counts as on the
netlist.

Changed lines
=============

The hunks of ``tb/stlb_tb.sv`` against the bench of r33, which ``runs/r33-bench.rst`` lists against release 1.1.
Line numbers are those of the new file.

Line 157. The value of ``+promote_en``, 1 unless the plusarg is given.

.. code-block:: diff

   +  int promote_en = 1;

Lines 1278 to 1283. With ``+promote_en=0`` the workload test writes CTRL once after reset, with ``PROMOTE_EN``
cleared and the other fields as the register shadow holds them, and marks the run in its log. Without the plusarg
nothing is written.

.. code-block:: diff

   +    // clear PROMOTE_EN with +promote_en=0
   +    if (promote_en == 0) begin
   +      apb_write(REG_CTRL, shadow_ctrl & ~CTRL_PROMOTE_EN);
   +      $display("[%0t] PROMOTE_EN cleared, CTRL %h", $realtime, shadow_ctrl);
   +    end
   +

Line 3493. The plusarg is read with the other options before the bench starts.

.. code-block:: diff

   +    void'($value$plusargs("promote_en=%d", promote_en));

On release 1.1 the log line prints the value that CTRL keeps, because that release has no ``PROMOTE_EN`` and the
write leaves CTRL at its reset value.

Not covered
===========

The workload does not reach the case of E10. The buffer holds 256 entries in 64 sets of four ways, and this run
made 40 fills, so bank 1 stayed empty and no lookup read both banks. At about 38 fills in each 3,424-cycle window,
filling every way would take at least about 23,000 cycles of this traffic, three times the run.

Even with a full buffer, the sign-off figure would not price the extra bank reads, because the macro views charge
no energy by access. A power figure for E10 needs a workload that fills the buffer and a macro power model with a
read energy, and neither exists yet. ``bench_lookup_rate_pct`` of the configuration is still the figure of the
release workload on the RTL, because the bench check runs the design's own runs, so the rate with the bit at 0 above
is the one that the netlist run printed. No timing, IR drop or gate-level check was run beyond the power check
and the idle check.
