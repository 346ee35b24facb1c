First whole sign-off run
========================

``signoff run signoff/uop_cache.toml -j 12 --record`` ran on a clean checkout of commit aa83a22 (RTL and
flow of b13866f, ``QUEUE_DEPTH`` 35), after ``make ci`` and ``make cts grt route final`` had built the
layout there from an empty work folder. The layout is the same as runs b13, b15 and b16 to the
0.1 ps. Both modes, ``func`` and ``shift``, were judged at the SS, TT and FF corners. The run took
31 minutes and ended::

   SIGNOFF FAIL uop_cache (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=50873 ... power_mw=74.212 period_ns=1.25 setup_slack_ns=0.044837
   hold_slack_ns=0.006767 timed_endpoints=41556 exceptions=2 excepted_endpoints=0

The checkout held no ``signoff/pending`` yet, so coverage, mutants and gatesim show as failed; the
list written from this run now carries them. Its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and lines from the report
   * - placement, size, structure, design, grid, macros, crossings, equiv, rtl, parasitics, corners
     - pass
     - 50,885 synthesized cells against 100,000 planned; equivalence of the routed netlist with the
       synthesized one and with the RTL (scan_en held at 0)
   * - slack
     - pass
     - setup +44.8 ps (func, SS: ``pred_addr[9]`` to ``u_data3/u_macro``), hold +6.8 ps (func, FF);
       shift mode +6,358 ps of setup at SS
   * - electrical
     - pass
     - slew, capacitance and port buffers, 13 of 13
   * - routing, drc, lvs
     - pass
     - 0 router violations; ``55338 markers lie in 16 rules that stock blocks break too, and are not
       judged``; LVS traced the metal and vias to every pin, macros as their LEF pins
   * - power, ir
     - pass
     - drop 5.29 mV on VDD (0.84%) and 5.60 mV on VSS against 12.6 mV, ``static, with ideal supplies:
       VDD over its 25 pin shapes on M9; VSS over its 26 pin shapes on M9``
   * - bench
     - open
     - 13 of 15 items; ``test=fill_rules`` and ``test=protocol_models`` fail as ``signoff/pending`` lists
   * - gatesim
     - fail, listed
     - 20 of 24 items; the same two runs fail on the synthesized and the routed netlist from every start,
       and the other ten pass on both
   * - coverage, mutants
     - error, listed
     - cannot run while a run fails with no mutant on
   * - clocks, sdc, constrained, exceptions, goals
     - pass
     - a built tree; clock latency, skew, slew and the port registers within the window at every
       corner; both bench figures (6.0 micro-ops a cycle, 6 cycles) within their goals
   * - lock
     - not applicable
     - the clean checkout has no specification folder beside it; ``signoff lock`` passes in the working
       repository

The two failing bench runs come from the reference model, which still writes the new chain where a
later line of a fill meets a cached entry (allocation rule 3). The design, the specification and both
protocol models write none, because a set must never hold two valid lines of one tag and entry. The
bench is being brought in line with the specification, after which coverage and mutants can run.

The IR figure feeds each rail over all of its M9 pin shapes. The plan's feed points are the core's
bump sites on the M9 straps, which are not known for this block yet and are not given to sign-off as
``power.sources``, so the drop at the real bumps is not measured and will be higher.

The project's own checks (``make layout-checks``, ``make reset-x``, ``make scan-shift``) ran on the
layout of run b16 in the working repository, built from the same commit and scripts, whose stage
timing equals this layout's to the 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - stage-margins
     - placement +101.5, clock tree **+5.9**, global route +35.7, final +42.3 ps against 100, 60, 30, 0
   * - utilization
     - **52.48%** placed, **53.50%** final, against the 48 to 52% window
   * - slvt-share
     - 0.51% of standard cells, against 28%
   * - rc-correlation
     - **missed** on every layer: R of M2 +55.6%, M3 +16.1%, M4 +12.6%; C of M2 -10.6%, M5 -13.2%
   * - slack-correlation
     - **missed**: worst 68.6 ps at ``u_fill/set_clear``, 47 of 500 endpoints over 30 ps
   * - reset-x
     - every control output 0 or 1 in each of 32 cycles after reset, on the RTL and on the routed
       netlist
   * - scan-shift
     - all 16 chains (540 and 541 flip-flops) returned their pattern after exactly their length

The clock tree margin is missed on the predictor paths into the data macros, where hold repair puts
delay cells for the macros' 50 ps hold and the clock derates get no common-path credit against the
port's reference register. The correlation misses follow from the platform's stock pre-route RC, which
the calibrated values in the rc-correlation table should replace in the next pass.
