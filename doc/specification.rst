.. ==========================================================================
.. specification.rst : tenant-isolation engine specification
.. ==========================================================================

==========================================
prehnite-tie Tenant-Isolation Engine
==========================================

1. Design
=========

The engine is an eight-port gigabit switch for a rack appliance that sits
between a rack's servers and its uplink. Each port is an RGMII interface to a
PHY, configured as a server port or an uplink. Every received frame is
parsed, its tenant is identified, the frame is checked against the tenant's
access table in external SRAM and policed by the tenant's token bucket. It is
then switched through a crossbar into a queue per egress port, and each egress
port tags, encapsulates or strips its copy for its own role and regenerates the
FCS.

Two variants are built from one SystemVerilog source, selected by the
top-level parameter ``VARIANT``. The tag variant (0) checks MAC addresses and
inserts an 8-byte tenant tag. The tunnel variant (1) checks IPv4 addresses,
protocol and L4 port, and inserts a 24-byte outer header. The device is an
LFE5U-85F, speed grade 8, in the CABGA756 package.

The design is split into a shell and a core. The shell holds everything tied
to pins and to the host and is the same netlist in both variants. It is placed
once and locked, and both variants are placed and routed around it. The core
holds the per-port processing and the crossbar.

The shell carries 128 tenants from the first release. The core of release
1.0 served 64 tenants per port, and release 1.1 serves 128 tenants per port
(``CORE_TENANTS`` = 128) in both variants on the unchanged shell.

.. include:: spec/structure.rst
.. include:: spec/formats.rst
.. include:: spec/forwarding.rst
.. include:: spec/editor.rst
.. include:: spec/parser.rst
.. include:: spec/crossbar.rst
.. include:: spec/update_protocol.rst
.. include:: spec/shaping.rst
.. include:: spec/sram.rst
.. include:: spec/registers.rst
.. include:: spec/core_registers.rst
.. include:: spec/derivations.rst
.. include:: spec/reference_model.rst
.. include:: spec/mac.rst
.. include:: spec/shell.rst
