.. ==========================================================================
.. shell.rst : clocks, resets, register access and MDIO
.. ==========================================================================

12. Clocks, Resets and Management
=================================

12.1 Clocks
-----------

Both PLLs run their VCO at 750 MHz from the 25 MHz reference. With CLKOP as
feedback the loop multiplies the reference by ``CLKFB_DIV`` times the CLKOP
divider, so 25 MHz x 5 x 6 = 750 MHz, and every output is the VCO divided by
its own divider. The outputs are listed below.

===========  =========  =====  =======  ===========  ==========================
PLL          Output     DIV    CPHASE   Frequency    Clock
===========  =========  =====  =======  ===========  ==========================
PLL_SYS      CLKOP      6      5        125 MHz      ``tx_clk``, feedback
PLL_SYS      CLKOS2     8      7        93.75 MHz    ``core_clk``
PLL_SYS      CLKOS3     15     14       50 MHz       ``host_clk``
PLL_SRAM     CLKOP      6      5        125 MHz      ``sram_clk``, feedback
PLL_SRAM     CLKOS      6      see      125 MHz      ``sram_rd_clk``
                               below
===========  =========  =====  =======  ===========  ==========================

An output with ``CPHASE`` equal to its divider less one is in phase with the
feedback. The parameter ``SRAM_RD_PHASE`` of ``tie_shell`` delays
``sram_rd_clk`` behind ``sram_clk`` in steps of one eighth of a VCO period
(166.7 ps, 7.5 degrees at 125 MHz), from 0 to 47. It sets CLKOS to
``CPHASE = 5 + SRAM_RD_PHASE / 8`` and ``FPHASE = SRAM_RD_PHASE mod 8``. The
value is chosen in the SRAM timing budget (section 7).

PLL_SRAM is fixed to the lower-right PLL (BEL ``X124/Y94/EHXPLL_LR``) and
takes the reference from pin AD32 on its dedicated input LRC_GPLL0T_IN.
PLL_SYS is fixed to the lower-left PLL (BEL ``X2/Y94/EHXPLL_LL``) and takes
the reference from a DCCA on the primary clock network. AD32 is not a PCLK
pin, so the reference enters that DCCA through one fabric route. Its delay
adds only a fixed offset to PLL_SYS, because no path is timed between the two
PLLs.

A power-on counter of 1,024 reference cycles (41 us) starts when the device
is configured. Its registers take their configuration values, so it needs no
reset.

12.2 Domain resets
------------------

Every reset is asserted asynchronously and released synchronously in its own
clock. The sources of each reset are listed below. A PLL_SYS lock loss or the
power-on delay (``system_reset``) asserts every reset.

==============  ====================================  ==========================
Reset           Sources                               Released in
==============  ====================================  ==========================
``host_rst``    ``system_reset``                      ``host_clk``
``rx_rst[n]``   SOFT_RESET bit n, supervisor hold     ``rx_clk[n]``, in the MAC
                of port n, ``system_reset``
``tx_rst``      SOFT_RESET bit 8, ``system_reset``    ``tx_clk``
``core_rst``    SOFT_RESET bit 9, ``system_reset``    ``core_clk``
``sram_rst``    SOFT_RESET bit 10 after quiesce,      ``sram_clk``
                PLL_SRAM lock loss, ``system_reset``
==============  ====================================  ==========================

The register file is reset only by ``host_rst``. A PLL_SYS lock loss
therefore clears every register, ACTIVE_GEN included, and the host must treat
it as a power-on and write the tables again. The host sees it as PHY_RESET
back at 0xFF.

An SRAM-domain reset requested by SOFT_RESET bit 10 is taken between bursts.
The sequencer raises ``quiesce_req``, waits for ``quiesce_ack`` or for 64
``host_clk`` cycles (1.28 us, for a controller without a clock), and then
asserts the reset. It drops ``quiesce_req`` as the reset is asserted and
releases the reset when bit 10 is cleared. A request withdrawn before the
acknowledge takes no reset. A PLL_SRAM lock loss resets the domain at once,
without a quiesce.

STATUS bits 10 and 11 rise one cycle after the SOFT_RESET write and fall
only after the domain's own release has been seen back in ``host_clk``, two
cycles after it. STATUS bit
12 is the SRAM controller's ``sram_rst_at_host``.

12.3 Reset of one domain
------------------------

The effect of a reset of one domain alone is listed below, as seen at the
shell. The units behind each boundary are described in sections 6, 7 and 11.

===========  =============================  ====================================
Domain       Kept                           Seen by the other domains
===========  =============================  ====================================
rx_clk[n]    every register, the other      ``port_down[n]`` high in
             ports                          ``core_clk``, ``rx_valid[n]`` low,
                                            STATUS port up bit n low, IRQ bit 3
                                            when the supervisor took the port
tx_clk       every register                 ``tx_ready`` low on all eight ports
core_clk     every register, the            a core register command ends at
             ``cfg_*`` copies, which are    once with the CORE_STATUS error
             sent again after the release   bit
sram_clk     every register, ACTIVE_GEN,    ``lk_req_ready`` low, STATUS bit 13
             which is sent first again      low, a table command lost with
             with LOAD_ACTIVE               ABORTED set, a commit refused
host_clk     nothing                        every other domain held in reset
===========  =============================  ====================================

No shell port accepts a transfer while the logic behind it is in reset. The
first access after a release is handled as follows. A core register command
is started only after the core's release has been seen in ``host_clk``, so it
reaches a running core. The first table command after an SRAM-domain release
is always LOAD_ACTIVE, and TBL_CMD or COMMIT written before STATUS bit 13 is
set is lost or refused.

12.4 QSPI timing
----------------

The slave samples SCLK, CS_N and IO through two ``host_clk`` stages and acts
on the rising edge of the synchronized SCLK. IO is delayed by the same stages,
so it is taken as it stood at the SCLK edge, give or take one ``host_clk``
cycle. The host must keep the figures below.

==============================================  ==========  ===================
Figure                                          Value       Reason
==============================================  ==========  ===================
SCLK period                                     80 ns min   4 ``host_clk`` cycles
SCLK high and low                               40 ns min   2 cycles each
IO setup before SCLK rise (host driving)        5 ns min    register setup
IO hold after SCLK rise (host driving)          25 ns min   one late sample
CS_N fall to first SCLK rise                    40 ns min   seen before the edge
Last SCLK rise to CS_N rise                     40 ns min   edge seen before CS_N
CS_N high between transactions                  80 ns min   seen high at least once
==============================================  ==========  ===================

When the slave drives, the nibble changes 40 to 60 ns after the SCLK rise
that ends the previous nibble (two synchronizer stages, the edge detector and
the output register, each 20 ns). At 12.5 MHz the host samples 80 ns after
that rise, which leaves 20 ns for the output delay of the pad, the board and
the host's setup. The output delay (7 ns) and the host's setup (5 ns) are
assumed figures, which leave 8 ns of margin. The unit testbench checks that
read data is stable for 10 ns before every rising edge at 12.5 MHz for random
phases of SCLK against ``host_clk``, and that the check trips at 16.7 MHz.

A write takes 14 SCLK cycles and a read 18. A read returns the register as it
stood when its last address nibble arrived. Registers have no read side
effects, so a read that CS_N cuts short is harmless.

12.5 Register file behaviour
----------------------------

The register map is section 8.2 and the update protocol is section 5. The
decisions below are made in the register file and are not visible from the
map alone.

* TBL_CMD is taken only with operation 1 or 2. A write with operation 0 or 3
  is ignored. The command payload is copied when TBL_CMD is taken, so the
  host may write TBL_INDEX and TBL_DATA while TBL_STATUS is busy. An overflow
  write sends way bits 53:0 with the upper command bits zero.
* A write to COMMIT while COMMIT_STATUS is busy is ignored, whatever its
  operation. Operation 3 is ignored. Operations 1 and 2 clear the refused
  bit.
* A commit lost to an SRAM-domain reset sets IRQ_STATUS bit 2, as a lost
  table write does, so the host is told of every loss.
* An acknowledge from the SRAM side in the same ``host_clk`` cycle as
  ``sram_rst_at_host`` completes the command, because it has taken effect.
  The reload that follows restores the same ACTIVE_GEN.
* A loss and a clear of the same ABORTED bit in one cycle leave it set.
* LOAD_ACTIVE goes first after every release of the SRAM domain, then a
  waiting commit, then a waiting table write.
* MAC_SEL counter values 8 to 15 complete MAC_CMD at once with the error bit
  set.
* A core register command that the core has not answered within 48
  ``core_clk`` cycles ends with the error bit set, which keeps every command
  under 40 ``host_clk`` cycles.
* BUILD is the core's ``core_info`` output, which the core drives from
  constants, so the shell itself does not depend on the variant.

12.6 MDIO
---------

MDC is ``host_clk`` divided by 24 (2.083 MHz, 480 ns) and runs only during a
frame. Each bit starts with MDC falling, when MDIO changes, and MDC rises 240
ns later. The frame is 32 preamble ones, start 01, the operation (01 write,
10 read), the PHY and register addresses, the turnaround and 16 data bits,
most significant first. For a read the master releases MDIO for the
turnaround and takes each data bit through two ``host_clk`` stages at the
MDC rise, which samples the pin 40 ns before the edge. A PHY that drives
MDIO within the 300 ns that clause 22 allows after the previous rise leaves
140 ns of margin, less the board delay. The timing is listed
below.

=========================  =====================  =================
Figure                     Value                  Clause 22 limit
=========================  =====================  =================
MDC period                 480 ns                 400 ns min
MDC high, low              240 ns, the last high  160 ns min
                           of a frame 220 ns
MDIO setup to MDC rise     240 ns                 10 ns min
MDIO hold after MDC rise   240 ns                 10 ns min
=========================  =====================  =================

MDIO_CMD with a request of 0 or 3, or written while MDIO_STATUS is busy, is
ignored. MDIO_STATUS bits 31:16 shift in a read's data while it runs and hold
it once bit 0 is clear.

12.7 Core boundary
------------------

The shell sends the ``cfg_*`` copies as one 240-bit word through a request
and acknowledge handshake, after every write to PORT_CONFIG, LOCAL_MAC or
PEER_MAC and after every core release. The copies are reset only with the
register file. ``port_down[n]`` is ``rx_rst[n]`` through two ``core_clk``
stages. A ``cutoff_event`` pulse is carried to IRQ_STATUS bit 1 by a
handshake, and pulses that arrive while one is in flight merge into it.

The core drives ``core_info`` (16 bits, the layout of BUILD) from constants.
This output is not in the boundary of section 2.2 and is needed because the
shell must not depend on ``VARIANT``.
