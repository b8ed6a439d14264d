..
   ===========================================================================
   equivalence.rst : equivalence of the synthesized and placed netlists
   ===========================================================================

=====================================
Equivalence with the RTL
=====================================

1 Runs
======

``make equiv`` proves the synthesized netlist equal to the RTL, and
``make equiv-place`` the placed netlist of ``flow/place.tcl``, after the
scan swap, stitching and timing repair. Both compare against the reference
that synthesis writes from the same RTL, with the synthesis stages as hints,
free registers and ``scan_en`` held low. The runs are listed in the following
table.

.. table:: Equivalence runs

   ====  ==========  ==================================  ==============  =======
   Run   Netlist     Job                                 Verdict         Time
   ====  ==========  ==================================  ==============  =======
   Q1    placed      scan enables of all cells tied low  NOT-EQUIVALENT  1.5 min
   Q2    synthesis   as written                          INCONCLUSIVE    20.6 min
   Q3    synthesis   registers paired                    INCONCLUSIVE    10 min
   Q4    synthesis   reset rst_n for 8 cycles            INCONCLUSIVE    15 min
   Q5    placed      scan enables of the flops tied low  EQUIVALENT      1.0 min
   Q6    synthesis   as written, later RTL               EQUIVALENT      1.6 min
   Q7    placed      as Q5, on P9 and P11                EQUIVALENT      1.5 min
   ====  ==========  ==================================  ==============  =======

2 Placed netlist (Q1 to Q5)
===========================

The checker treats each pad as a black box, so ``scan_en`` held low at the
port does not reach the core. The netlist copy that the check reads therefore
ties the scan enables low and gives each scan output gate back its scan input,
as the RTL has it. The first copy tied every pin named ``SCE`` low, the test
enables of the clock gates too, while in the RTL those come from the scan_en
pad. The check then found a difference at a gated register::

   Found difference for PO: u_core.u_corr.u_hst.u_macro.A_ADDR[4] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Only the flops' scan enables are tied now, and the clock gates keep theirs.
The placed netlists of P6 (Q5), P9 and P11 (Q7) then passed::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   scan_en=0; ... boxes, compared at their pins alone: 51; instances dropped:
   18 in the golden, 18 in the candidate

3 Synthesized netlist (Q2 to Q6)
================================

On the RTL of the first placement the check found no relation between the
registers within its budget, whichever of the pairing, the reset or the
setting for unreset registers was given::

   diagnosis: registers without partner (merged): golden _16146_[1]
   diagnosis: no trace: no run was found that reaches a case in which the
   designs part; 4067 registers of the golden stayed unknown

The register without a partner is a bit of ``u_corr.u_sched.pending_valid``.
On later RTL the same job proved the netlist in 1.6 minutes, so the job file
was left as it is.

4 Unchecked
===========

The placed check holds the scan enables of the flops low and restores the
scan output gates, so neither the chain order nor the lockup latches are
proved. The scan shift simulation covers them. Glitches on clocks and resets
are not looked for (``control_rule: off``), because the chip has three
asynchronous clocks.
