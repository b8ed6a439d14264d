..
   ===========================================================================
   early_signoff.rst : early sign-off runs on the placed DEF
   ===========================================================================

==============================
Early sign-off on placement
==============================

1 Runs
======

``make early`` runs ``signoff run signoff/flcs.toml --early`` on
``build/flow/3_place.def``. It reads the SDC of every mode on the placed
design, with ideal clocks and no parasitics. The runs are listed in the
following table.

.. table:: Early sign-off runs

   =====  =========================  ======================================
   Run    Placed database            Result
   =====  =========================  ======================================
   E1     P2, kit LEF views          ERROR: the DEF could not be read
   E2     P3, platform LEF views     FAIL: sdc and exceptions, in ``mbist``
   E3     P7                         PARTIAL: every early check passed
   E4     P9, P11                    PARTIAL: every early check passed
   =====  =========================  ======================================

2 DEF not readable (E1)
=======================

Sign-off reads a DEF with the flow platform's LEF views of the kit, and the
layout had been made with the kit's own technology LEF and an own bond pad
abstract. The export stopped on both::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology
   (viaTop1Array).
   [WARNING ODB-0157] error: netlist component (IO_BOND_u_pad_rst_n) is not
   defined
   [ERROR ODB-0421] DEF parser returns an error!

The platform's technology LEF names its via rules differently, and the own
bond pad master was unknown to it. The layout now reads the platform's
technology, cell, pad and bond pad LEFs (``flow/settings.tcl``), with the
kit's SRAM LEFs where the platform has none, as sign-off does. The platform's
pad LEF has no corner site, so the pad ring makes one of the corner's size.

3 Constraints (E2)
==================

The DEF was read, and ``lock`` and ``constrained`` passed. The failures are in
the BIST mode's constraints::

   FAIL  exceptions   2 of 3 items passed, 60 s
         fail paths: 1 of 39 exceptions match no path in any mode:
         set_case_analysis at sdc/flcs_mbist.sdc:45
   FAIL  sdc          43 of 44 items passed, 60 s
         fail read/mbist: sdc/flcs_mbist.sdc:34: pin
         'u_core/u_photon0/u_hist/bist_en_reg*/Q' not found

The netlist is flat, and synthesis joins hierarchical names with a dot, so the
register is ``u_core.u_photon0.u_hist.bist_en_reg`` with no ``/`` inside it.
The fix belongs to the BIST constraints. The run also noted that ``rst_n`` is
timed by its ``set_max_delay`` alone.

4 Constraints passed (E3, E4)
=============================

After the BIST constraints named the flat registers, every early check passed
on P7 and again on P9 and P11, and the runs ended with the best verdict that an early
run gives::

   PASS  constrained  33 of 33 items passed, 72 s
   PASS  sdc          44 of 44 items passed, 72 s
   PASS  exceptions   3 of 3 items passed, 72 s
   SIGNOFF PARTIAL flcs (not signed off): 4 passed; not applicable: placement

5 Unchecked
===========

The early run does not judge slack, clock latencies or legal placement. The
scan ports are driven by the stitched chains in the placed DEF, so their
paths were read, but no scan mode timing was checked beyond the SDC's syntax.
