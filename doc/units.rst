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

4.2 Photon path to correlator
-----------------------------

On each sync entry the photon path pushes one bin: ``push_valid`` for one
cycle with ``push_s1[15:0]`` and ``push_s2[15:0]``, the signed saturated sums
of the species weights over the bin's photons. Detector 0 gives A1 and A2,
detector 1 gives B1 and B2. The correlator pairs the two streams in order.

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

For each detector the engine reads the histogram on port A with
``eng_req``, ``eng_addr[8:0]``, ``eng_gnt``, ``eng_rvalid``, ``eng_rdata[31:0]``.
The photon path grants it in cycles without a photon or host read, and
forwards a same-cycle port-B write to the same address.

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
