.. ==========================================================================
.. structure.rst : hierarchy and unit boundaries
.. ==========================================================================

2. Structure
============

2.1 Hierarchy
-------------

The top level ``tie_top`` holds the shell ``tie_shell`` and the core
``tie_core``. The parameter ``VARIANT`` reaches only the core. The shell is
synthesized with the core as a black box, so its netlist is the same for both
variants. The module tree is listed below.

=====================  =========================  ==========  ==============
Module                 Function                   Clock       Part
=====================  =========================  ==========  ==============
``tie_top``            pins, shell and core       all         top
``tie_shell``          everything tied to pins    all         shell
``clock_reset``        PLLs, reset sequencer      host_clk    shell
``rgmii_mac`` x8       RGMII, FIFOs, counters     rx, tx      shell
``lost_clock`` x8      receive clock supervisor   host_clk    shell
``sram_ctrl``          SRAM, arbiter, mirror      sram_clk    shell
``qspi_slave``         QSPI transactions          host_clk    shell
``reg_file``           registers, commit, bridge  host_clk    shell
``mdio_master``        MDC and MDIO               host_clk    shell
``tie_core``           frame processing           core_clk    core
``rx_guard`` x8        stall and port-down ends   core_clk    core
``parser`` x8          microcoded field capture   core_clk    core
``access_check`` x8    lookups and verdict        core_clk    core
``shaper`` x8          buckets, guard, counters   core_clk    core
``xbar``               buffers, crossbar, queues  core_clk    core
``editor`` x8          insert, strip, FCS         core_clk    core
=====================  =========================  ==========  ==============

2.2 Shell and core boundary
---------------------------

Every signal between shell and core is in ``core_clk`` and is driven from a
register on the shell side. Port arrays are packed with port ``n`` in slice
``n``. The boundary is listed below, seen from the core.

A core output whose only load is a shell flip-flop must not come from a
core LUT, a carry cell's sum or a distributed RAM's read port. The packer
places such a LUT in the slice of the flip-flop it feeds, so the locked
shell flip-flop would move with the core. The core's TX entries therefore
leave the editor from a register, and the flow's boundary check rejects any
such pair in the merged netlist before placement.

====================  ==========  ========  ==============================================
Signal                Width       Dir       Meaning
====================  ==========  ========  ==============================================
``core_clk``          1           in        93.75 MHz
``core_rst``          1           in        synchronous reset, high
``rx_entry``          8 x 18      in        RX FIFO entries (section 3.2)
``rx_valid``          8           in        entry present
``rx_ready``          8           out       entry taken
``tx_entry``          8 x 18      out       TX FIFO entries (section 3.3)
``tx_valid``          8           out       entry present
``tx_ready``          8           in        entry taken
``lk_req``            8 x 67      out       lookup requests (section 3.9)
``lk_req_valid``      8           out
``lk_req_ready``      8           in        low while the SRAM side is in reset
``lk_rsp``            8 x 60      in        lookup responses
``lk_rsp_valid``      8           in
``port_down``         8           in        receive domain of the port in reset
``cfg_uplink``        8           in        port role, 1 for an uplink
``cfg_enable``        8           in        port enabled (section 4.4.1)
``cfg_quantum``       8 x 16      in        DWRR quantum of each ingress port
``cfg_local_mac``     48          in        LOCAL_MAC
``cfg_peer_mac``      48          in        PEER_MAC
``creg_valid``        1           in        one-cycle core register command
``creg_write``        1           in
``creg_addr``         32          in
``creg_wdata``        32          in
``creg_done``         1           out       one-cycle completion, may be the same cycle
``creg_rdata``        36          out       valid with ``creg_done``
``cutoff_event``      1           out       one-cycle pulse when a tenant is cut off
``core_info``         16          out       constant, BUILD register bits 15:0
====================  ==========  ========  ==============================================

The ``cfg_*`` signals are copies of host registers held in ``core_clk`` by
the shell. They are reloaded after any register write and after each core
reset. ``tie_core`` takes ``cfg_uplink`` and ``cfg_enable`` into a setting
snapshot per port at each START of that port's guarded stream, and the
parser, access check and shaper use only the snapshot (section 4.4.2).

2.3 Units inside one port
-------------------------

The receive guard ``rx_guard`` forwards the RX FIFO entries unchanged, with
``rx_ready`` always high, and keeps every frame well formed. A frame that sees
no entry for ``STALL_TIMEOUT`` cycles is ended with a synthetic END whose
status has bit 12 set, and a frame in progress when ``port_down`` rises is
ended with bit 11 set. Entries of an ended frame are discarded until the next
START. The guarded stream has no back-pressure and feeds the parser, the
shaper and the ingress buffer, which must each accept an entry in every cycle.

The parser produces one header record per frame. The access check turns it
into one ``verdict_t`` per frame, in frame order, at any time after the frame
starts. The shaper joins each verdict with the frame's END status, START
stamp and admission bit and hands one ``desc_t`` per frame, in order, to the
ingress buffer, held until the buffer's ``desc_ready``. The ingress buffer stores the frame's DATA entries from the
guarded stream as they arrive and releases it to the egress ports in the
descriptor's mask.

Each egress port receives frames from the crossbar as an internal stream
(section 3.4). The first two words of a frame carry the egress header
(section 3.12), high half first, with ``sof`` on the first. The frame bytes
follow, with ``eof`` and ``odd`` on the last word. The editor writes TX FIFO
entries.

2.4 Inside the shell
--------------------

The register file and the SRAM controller meet in a command channel from
``host_clk`` to ``sram_clk``. It is a request and acknowledge handshake with
one command outstanding and the command held stable until acknowledged.

=====  ===============  ======================================================
Op     Name             Payload
=====  ===============  ======================================================
1      WRITE_BUCKET     tenant, bucket index, 108 bits, one 3-word burst
2      WRITE_OVERFLOW   tenant, slot, bucket index, 54-bit way
3      SET_ACTIVE       tenant, new active generation bit
4      LOAD_ACTIVE      all 128 active generation bits
=====  ===============  ======================================================

After an SRAM-domain reset the controller refuses lookups (``lk_req_ready``
low) until it has executed LOAD_ACTIVE, which the register file sends first.

2.5 Top-level ports
-------------------

The top-level ports are listed below. Port ``n`` of an RGMII bus uses bits
``4n+3:4n`` of ``rgmii_rxd`` and ``rgmii_txd`` and bit ``n`` of the others.
Pins and I/O standards are given in the pinout document.

===================  =====  ====  ===========================================
Port                 Width  Dir   Meaning
===================  =====  ====  ===========================================
``clk_ref``          1      in    25 MHz reference
``rgmii_rxc``        8      in    receive clocks
``rgmii_rx_ctl``     8      in    RX_DV and RX_ER, DDR
``rgmii_rxd``        32     in    receive data, DDR
``rgmii_txc``        8      out   forwarded transmit clocks
``rgmii_tx_ctl``     8      out   TX_EN and TX_ER, DDR
``rgmii_txd``        32     out   transmit data, DDR
``mdc``              1      out   management clock
``mdio``             1      io    management data
``phy_rst_n``        8      out   PHY resets, low active
``sram_clk``         1      out   SRAM clock
``sram_a``           19     out   address
``sram_dq``          36     io    data
``sram_ce_n``        1      out   chip enable
``sram_we_n``        1      out   write enable
``sram_adv_ld_n``    1      out   advance or load, tied to load
``sram_oe_n``        1      out   output enable
``qspi_sclk``        1      in    QSPI clock
``qspi_cs_n``        1      in    QSPI select
``qspi_io``          4      io    QSPI data
``irq_n``            1      out   interrupt, low active
``led``              8      out   port up, high lights
===================  =====  ====  ===========================================
