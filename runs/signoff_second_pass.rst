Second whole sign-off run
=========================

Run signoff-2 took the whole sign-off command over the layout rebuilt from
the fixed RTL (run route-3, commit 7e2b499)::

    signoff run signoff/pfu.toml --record --out build/signoff/pfu

All checks but the constraint audit had ended after 34 minutes. The audit
was still running when the run was stopped, so this record gives every check
but four.

Report
------

::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  crossings    4 of 6 items passed
            fail unlisted/func: 29 crossings with no [[crossing]] entry: rst_n (asynchronous) to reset_stage_q (clk)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 37.64 % (at most 2.4), 263 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro
            fail drop/VSS: 26.215 % (at most 2.4), 184 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro

Worst slack per mode and corner, from the run's reports (ns):

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0092 0.0232
func  TT     0.1131 0.0144
func  FF     0.1575 0.0087
shift SS     4.7036 0.0232
shift FF     4.8549 0.0087
mbist SS     0.0092 0.0232
mbist FF     0.1575 0.0087
===== ====== ====== ======

The worst setup path is the allocator's grant loop (``link_q`` to
``hold_valid_q``), as in the flow.

Diagnosis
---------

* The gate-level runs and the RTL check now pass: the bench fix and the fresh
  netlist cured both failures of run signoff-1.
* crossings: the 29 registers that the core reset synchronizer clears at once
  (the reset pipeline, link credit capture, rx valid, slice gate enables) had
  lost their entry, which had looked unused in run signoff-1 only because the
  shift-mode entry before it took them. The entry is restored (563eca4), and
  ``signoff run --only crossings`` on the same layout then passed.
* ir: unchanged in cause from run signoff-1 (run record First whole sign-off run).
* sdc, exceptions, clocks, constrained: the audit walks every data port. On
  the placed design it takes five minutes (CI's early check), but on the
  routed design with propagated clocks it took about 3 s a port and had
  reached 676 of about 2,600 after 40 minutes. The port budgets after the
  tree carry a reference pin (at_mean_arrival), which is the likeliest cause
  of the slow queries; it has not been confirmed.
* record: the row in runs/signoff.csv is written only when a whole run ends.
