..
   ===========================================================================
   units.rst : unit boundaries and internal buses of flcs_core
   ===========================================================================

==============================
Baudette-FLCS unit boundaries
==============================

1 Hierarchy
===========

``flcs_chip`` holds the pad ring and one instance ``u_core`` of ``flcs_core``.
``flcs_core`` holds the units below. Each unit is a directory under ``rtl/``
with one module per file. The instance names are used by the constraints and
the floorplan scripts and must not change.

.. table:: Units and instances

   ===============  ============  ==================  =========================
   Directory        Module        Instance            Clock
   ===============  ============  ==================  =========================
   rtl/common       flcs_sram_*   inside owners       as the owner
   rtl/common       flcs_sync     inside users        destination clock
   rtl/common       flcs_icg      inside users        as the user
   rtl/common       flcs_clkmux   inside clkrst       --
   rtl/clkrst       flcs_clkrst   u_clkrst            all
   rtl/intake       flcs_intake   u_intake            fe_clk write, clk_core read
   rtl/photon       flcs_photon   u_photon0, 1        clk_core
   rtl/update       flcs_update   u_update            clk_core
   rtl/corr         flcs_corr     u_corr              clk_core
   rtl/host         flcs_spi      u_spi               spi_sck
   rtl/host         flcs_regs     u_regs              clk_core
   rtl/mbist        flcs_mbist    u_mbist             clk_core
   rtl/chip         flcs_core     u_core              --
   rtl/chip         flcs_chip     (top)               --
   ===============  ============  ==================  =========================

Memory instances sit inside the unit that owns them, with these instance
names: ``u_photon0/u_hist``, ``u_photon0/u_wgt``, ``u_photon1/u_hist``,
``u_photon1/u_wgt``, ``u_update/u_pat``, ``u_corr/u_acc0``, ``u_corr/u_acc1``,
``u_corr/u_acc2``, ``u_corr/u_hst``. Each wrapper names its macro instance
``u_macro``.

2 Conventions
=============

* Core-domain units take the free-running ``clk`` (``clk_core`` after the test
  mux) and ``rst_n``, an active-low reset asserted asynchronously and released
  synchronously by ``flcs_clkrst``. The data-path units (intake read side,
  photon paths, update, correlator) take ``dp_rst_n``, which is ``rst_n`` or
  the data-path soft reset.
* A unit that gates its own clock instantiates ``flcs_icg`` with a registered
  enable and ties the gate's test enable to ``scan_en``. The layout places
  these gates next to the clock root.
* Every SRAM read is registered at the macro by its wrapper, so read data is
  available two cycles after the request cycle (``RD_LAT = 2``).
* A request bus uses ``*_req`` (held until granted), ``*_gnt`` (the request is
  issued to the macro in this cycle), and for reads ``*_rvalid`` with
  ``*_rdata`` exactly ``RD_LAT`` cycles after the grant, in order.
* Scan ports stand in the RTL. The chains are stitched by the layout flow.

3 Common wrappers
=================

3.1 SRAM wrappers
-----------------

Four wrappers serve the nine macros. The functional side is one port (1P) or
two ports (2P, port A read, port B write).

.. table:: Wrapper modules

   ==========================  ========================================  =====
   Wrapper                     Macro                                     Words
   ==========================  ========================================  =====
   flcs_sram_2p512x32          RM_IHPSG13_2P_512x32_c2_bm_bist           512
   flcs_sram_1p512x32          RM_IHPSG13_1P_512x32_c2_bm_bist           512
   flcs_sram_1p512x64          RM_IHPSG13_1P_512x64_c2_bm_bist           512
   flcs_sram_1p256x64          RM_IHPSG13_1P_256x64_c2_bm_bist           256
   ==========================  ========================================  =====

Single-port wrapper ports (``W`` data bits, ``A`` address bits)::

   input  logic          clk
   input  logic          rst_n
   input  logic          men        // access in this cycle
   input  logic          wen        // write (with men)
   input  logic [A-1:0]  addr
   input  logic [W-1:0]  wdata
   input  logic [W-1:0]  bmask      // write bit mask, 1 writes the bit
   output logic [W-1:0]  rdata      // registered read data, RD_LAT = 2
   // BIST side, registered in the wrapper
   input  logic          bist_en
   input  logic          bist_men
   input  logic          bist_wen
   input  logic [A-1:0]  bist_addr
   input  logic [W-1:0]  bist_wdata
   output logic [W-1:0]  bist_rdata // same register as rdata
   output logic          active     // the macro is enabled in this cycle

The two-port wrapper has ``a_men``, ``a_addr``, ``a_rdata`` (read port A) and
``b_men``, ``b_addr``, ``b_wdata`` (write port B, all bits written), and the
same BIST side, which writes on port B and reads on port A. It asserts that a
port-A read never meets a port-B write to the same address in one cycle.

Every wrapper ties ``A_DLY`` (and ``B_DLY``) to 1, keeps the macro disabled in
the cycle before and the cycle after each change of its registered BIST
enable, and asserts that rule. Read enable equals ``men & ~wen`` (no write
through).

3.2 Synchronizer, clock gate, clock mux
---------------------------------------

``flcs_sync #(WIDTH, STAGES=2)``: ``clk``, ``rst_n``, ``d[WIDTH-1:0]``,
``q[WIDTH-1:0]``. First stage named ``sync_meta_reg``.

``flcs_icg``: ``clk``, ``en``, ``test_en``, ``gclk``; one ``sg13g2_slgcp_1``
named ``u_cell``.

``flcs_clkmux``: ``clk0``, ``clk1``, ``sel``, ``clk``; one ``sg13g2_mux2_2``
named ``u_cell`` (``sel = 1`` selects ``clk1``).

4 Internal buses
================

4.1 Intake to photon path
-------------------------

For each detector d, the intake presents the FIFO head in the core domain:
``ent_valid[d]``, ``ent_sync[d]``, ``ent_photon[d]``, ``ent_mt[d][8:0]``
(microtime with the detector's offset already added modulo 512). The photon
path takes it with ``ent_ready[d]``. The intake asserts ``fe_flush`` for one
cycle when a reset of the ``fe_clk`` domain has completed and both FIFOs are
empty; the photon paths and the correlator's bin queue then drop their partial
bins.

The intake presents no entry while ``dp_rst_n`` is low and in the first cycle
after its release, because the photon paths assert ``ent_ready`` during their
reset. The records wait in the FIFOs, and the clear sequence, which starts in
the cycle in which the intake resumes, drops and counts them.

4.2 Photon path to correlator
-----------------------------

On each sync entry the photon path pushes one bin: ``push_valid`` for one
cycle with ``push_s1[15:0]`` and ``push_s2[15:0]``, the signed saturated sums
of the species weights over the bin's photons. Detector 0 gives A1 and A2,
detector 1 gives B1 and B2. The correlator pairs the two streams in order.

The bin queue holds 16 bins. The correlator asserts ``queue_stall[d]``, a
register, while more than 9 entries of the queue hold a bin of detector d. A
photon path accepts no sync entry while its stall is asserted, and goes on
accepting the photon entries of the open bin. The margin of 7 entries covers
the strobes that can still arrive after the fill is sampled: four in the
photon pipeline, one in the queue's capture register and two accepted before
the stall takes effect. Each detector has its own stall, because a stall of
both paths on the fuller half could leave the other half empty and the queue
could never pop. The 6-cycle limit for a bin's sums counts from the cycle in
which its sync entry is accepted.

4.3 Table switch
----------------

Each photon path counts the sync entries that it has accepted
(``bin_index[15:0]``). The update engine raises ``hold_en`` with a target
``hold_bin[15:0]``. A path accepts no entry after the sync that makes its
``bin_index`` equal to ``hold_bin``, and asserts ``held`` once its pipeline is
empty and the bin is pushed. The engine chooses ``hold_bin`` as one more than
the larger of the two ``bin_index`` values, so both paths stop at the same bin
boundary.

4.4 Engine histogram reads and table copy
-----------------------------------------

For each detector the engine copies the histogram into the upper half of
``pat`` while both photon paths are held (the snapshot), reading port A with
``eng_req``, ``eng_addr[8:0]``, ``eng_gnt``, ``eng_rvalid``, ``eng_rdata[31:0]``.
The photon path grants it in cycles without a host read, and forwards a
same-cycle port-B write to the same address. Both passes then read the count
and the two patterns as one 64-bit ``pat`` word, and pass 2 writes the weights
over the count.

The copy writes the weight table with ``cpy_req``, ``cpy_addr[8:0]``,
``cpy_wdata[31:0]``, ``cpy_gnt``. Host accesses to the weight table win.

4.5 Host bus
------------

``flcs_regs`` reaches each memory owner with ``host_req``, ``host_we``,
``host_addr[11:0]`` (unit-local, see the memory map), ``host_wdata[31:0]``,
``host_gnt``, ``host_rvalid``, ``host_rdata[31:0]``. Owners grant the host in
the request cycle or the next. Host reads of a histogram compare with the
same-cycle port-B write address and return the written count on a match.

4.6 Clear sequence
------------------

``flcs_regs`` drives ``clear_active`` and ``clear_addr[8:0]`` for 512 cycles
after ``rst_n``, after the data-path reset and after BIST. Each owner writes
zero at ``clear_addr`` into ``hist0``, ``hist1``, ``wgt0``, ``wgt1``, the
accumulators, ``hst`` (addresses below 256) and the upper half of ``pat``.
``clear_active`` has priority over every other request.

4.7 BIST
--------

``flcs_mbist`` drives one shared BIST bundle (``bist_men``, ``bist_wen``,
``bist_addr[8:0]``, ``bist_wdata[63:0]``) and a one-hot ``bist_en[8:0]``
(0 hist0, 1 hist1, 2 wgt0, 3 wgt1, 4 pat, 5 acc0, 6 acc1, 7 acc2, 8 hst), and
reads each wrapper's ``bist_rdata``.

5 Unit ports
============

The port lists below are binding for ``flcs_core``. Widths are given where
they are not 1. ``host_*`` is the bus of section 4.5 and ``bist_*`` the shared
bundle of section 4.7. Every core unit also takes ``scan_en`` for the test
enables of its clock gates.

5.1 flcs_clkrst
---------------

.. code-block:: text

   in   clk_core, fe_clk, spi_sck, rst_n, test_mode, scan_en   (from the pads)
   in   fe_reset, dp_reset                       (CTRL bits, clk_core domain)
   out  clk                                      clk_core to the core
   out  fe_clk_int                               fe_clk, or clk_core in test mode
   out  spi_sck_int                              spi_sck, or clk_core in test mode
   out  core_rst_n                               rst_n released on clk
   out  dp_rst_n                                 core_rst_n and not dp_reset
   out  fe_rst_n                                 rst_n and not fe_reset, released on fe_clk_int
   out  spi_rst_n                                rst_n, asynchronous
   In test mode every reset output is rst_n itself.

5.2 flcs_intake
---------------

.. code-block:: text

   in   fe_clk, fe_rst_n, fe_sync, fe_valid[1:0], fe_mt0[8:0], fe_mt1[8:0]
   in   clk, rst_n, dp_rst_n, scan_en
   in   fe_reset, run, clear_active, offset0[8:0], offset1[8:0]
   out  fe_busy
   out  ent_valid[1:0], ent_sync[1:0], ent_photon[1:0], ent_mt0[8:0], ent_mt1[8:0]
   in   ent_ready[1:0]
   out  fe_flush
   out  lost0[15:0], lost1[15:0], lost_bins[15:0], dropped[15:0]
   out  photon_lost_evt, bin_lost_evt               (one-cycle pulses, clk)

5.3 flcs_photon #(DETECTOR)
---------------------------

.. code-block:: text

   in   clk, dp_rst_n, scan_en
   in   ent_valid, ent_sync, ent_photon, ent_mt[8:0]
   out  ent_ready
   in   fe_flush, clear_active, clear_addr[8:0]
   in   hclr_start
   out  hclr_busy, busy, mem_active
   out  push_valid, push_s1[15:0], push_s2[15:0]
   in   queue_stall                              (no sync entry accepted while 1)
   in   hold_en, hold_bin[15:0]
   out  bin_index[15:0], held
   in   eng_req, eng_addr[8:0]
   out  eng_gnt, eng_rvalid, eng_rdata[31:0]
   in   cpy_req, cpy_addr[8:0], cpy_wdata[31:0]
   out  cpy_gnt
   in   host_req, host_we, host_addr[11:0], host_wdata[31:0]
   out  host_gnt, host_rvalid, host_rdata[31:0]
   in   bist_en_hist, bist_en_wgt, bist_men, bist_wen, bist_addr[8:0], bist_wdata[63:0]
   out  bist_rdata_hist[31:0], bist_rdata_wgt[31:0]

Host address: bit 9 selects the weight table (1) or the histogram (0), bits
8 to 0 give the word. Histogram writes from the host are ignored.

5.4 flcs_update #(UPDATE_MULTIPLIERS)
-------------------------------------

.. code-block:: text

   in   clk, dp_rst_n, scan_en
   in   upd_start, upd_auto
   out  upd_busy, upd_switch, upd_done, upd_singular   (done and singular are pulses)
   out  mem_active                                     (OR of the wrappers' active)
   out  upd_snap0[15:0], upd_snap1[15:0], upd_switch0[15:0], upd_switch1[15:0], upd_kept[1:0]
                                                       (last completed update, held)
   out  eng_req[1:0], eng_addr[8:0]
   in   eng_gnt[1:0], eng_rvalid[1:0], eng_rdata0[31:0], eng_rdata1[31:0]
   out  cpy_req[1:0], cpy_addr[8:0], cpy_wdata[31:0]
   in   cpy_gnt[1:0]
   out  hold_en, hold_bin[15:0]
   in   bin_index0[15:0], bin_index1[15:0], held0, held1
   in   clear_active, clear_addr[8:0]
   in   host_req, host_we, host_addr[11:0], host_wdata[31:0]
   out  host_gnt, host_rvalid, host_rdata[31:0]
   in   bist_en, bist_men, bist_wen, bist_addr[8:0], bist_wdata[63:0]
   out  bist_rdata[63:0]

Host address: bit 9 selects the staged upper half (1) or the patterns (0),
bits 8 to 0 give the word.

5.5 flcs_corr
-------------

.. code-block:: text

   in   clk, dp_rst_n, scan_en
   in   fe_flush, corr_en
   in   push0_valid, push0_s1[15:0], push0_s2[15:0]     (A1, A2)
   in   push1_valid, push1_s1[15:0], push1_s2[15:0]     (B1, B2)
   out  queue_stall[1:0]                         (bit d to photon path d, registered)
   out  corr_busy, sat_evt[3:0], bin_count[31:0], mem_active
   in   bin_count_we, bin_count_wdata[31:0]      (from flcs_regs, only while idle)
   in   clear_active, clear_addr[8:0]
   in   host_req, host_we, host_addr[11:0], host_wdata[31:0]
   out  host_gnt, host_rvalid, host_rdata[31:0]
   in   bist_en[3:0] (acc0, acc1, acc2, hst), bist_men, bist_wen, bist_addr[8:0], bist_wdata[63:0]
   out  bist_rdata_acc0[63:0], bist_rdata_acc1[63:0], bist_rdata_acc2[63:0], bist_rdata_hst[63:0]

Host address: bit 11 selects ``hst`` (1) or the accumulators (0). For the
accumulators bits 10 to 3 give the lag and bits 2 to 0 the word k. For
``hst`` bits 8 to 1 give the word and bit 0 the half.

5.6 flcs_spi
------------

.. code-block:: text

   in   spi_sck (spi_sck_int), spi_csn, spi_mosi, spi_rst_n, test_mode
   out  spi_miso
   out  req_toggle, req_we, req_addr[15:0], req_wdata[31:0]    (held, spi_sck domain)
   in   rsp_rdata[31:0]                                        (held, clk domain)

5.7 flcs_regs
-------------

.. code-block:: text

   in   clk, rst_n, dp_rst_n, scan_en
   in   req_toggle, req_we, req_addr[15:0], req_wdata[31:0]
   out  rsp_rdata[31:0]
   out  run, corr_en, upd_auto, fe_reset, dp_reset, offset0[8:0], offset1[8:0]
   out  upd_start, hclr_start0, hclr_start1, bist_start   (pulses)
   in   upd_busy, upd_switch, upd_done, upd_singular
   in   upd_snap0[15:0], upd_snap1[15:0], upd_switch0[15:0], upd_switch1[15:0], upd_kept[1:0]
   in   bist_busy, bist_done, bist_fail[8:0]
   in   corr_busy, sat_evt[3:0], bin_count[31:0]
   out  bin_count_we, bin_count_wdata[31:0]
   in   hclr_busy0, hclr_busy1, fe_busy, photon_busy0, photon_busy1
   in   mem_active                               (OR of the units' mem_active)
   in   photon_lost_evt, bin_lost_evt, lost0[15:0], lost1[15:0], lost_bins[15:0], dropped[15:0]
   out  clear_active, clear_addr[8:0]
   out  p0_host_*, p1_host_*, upd_host_*, corr_host_*   (four host buses)
   out  irq, status[2:0]

5.8 flcs_mbist
--------------

.. code-block:: text

   in   clk, rst_n, scan_en, bist_start
   out  bist_busy, bist_done (pulse), bist_fail[8:0]
   out  bist_en[8:0], bist_men, bist_wen, bist_addr[8:0], bist_wdata[63:0]
   in   bist_rdata_hist0[31:0], bist_rdata_hist1[31:0], bist_rdata_wgt0[31:0], bist_rdata_wgt1[31:0]
   in   bist_rdata_pat[63:0], bist_rdata_acc0[63:0], bist_rdata_acc1[63:0], bist_rdata_acc2[63:0],
        bist_rdata_hst[63:0]
