.. ==========================================================================
.. update_protocol.rst : per-tenant table update, as model-checked
.. ==========================================================================

5. Table Update Protocol
========================

Every way carries a generation mask, and each tenant has one active
generation bit. A lookup of tenant ``T`` sees the ways whose mask holds the
active generation of ``T``, so the host builds the next table of ``T`` in the
inactive generation while traffic runs on the active one, and a single
command flips the tenant over. The active bits live in the register file
(``ACTIVE_GEN``) and are mirrored in ``sram_clk`` by the SRAM controller. The
rules below were checked with the Murphi model ``formal/murphi/update_msg.m``
before the controller RTL was written, and section 5.7 lists what the model
changed.

5.1 Host procedure
------------------

An update of tenant ``T`` with active generation ``a`` and inactive
generation ``i = 1 - a`` takes the steps below. Each step is a table write
(TBL_CMD) or a COMMIT request, issued only while the matching busy bit is
clear.

====  ====================================================================
Step  Action
====  ====================================================================
1     Clear the inactive bit of every removed or changed entry.
2     Write every added or changed entry into a free way with mask ``{i}``,
      or set bit ``i`` on a way that already holds the same entry live in
      ``a``.
3     COMMIT op 0. It is refused while a table write is busy or queued,
      while ABORTED[T] or UNSYNCED[T] is set, and while lookups are not
      ready.
4     Wait for COMMIT_STATUS done. The drain has then passed and no frame
      uses generation ``a`` any more.
5     Sync: for every way of ``T``, copy the bit of the new active
      generation into the other bit. Ways whose mask becomes zero are free.
6     COMMIT op 1 (sync done), which clears UNSYNCED[T].
====  ====================================================================

Step 5 makes the inactive generation equal to the committed table, which is
what steps 1 and 2 of the next update assume. Without it a second update
revives entries removed by the first and loses the ones it added. A write
changes either only the generation masks of live ways or fills ways that are
free in the SRAM, never both in one way. A PLL_SRAM lock loss can leave the
word being written with undefined data, which may belong to the other way of
the bucket, and lookups of that bucket can use it until the host writes the
whole bucket again, which it does before its recovery commit.

When a commit is refused with ABORTED[T] set, the host recovers in this
order: COMMIT op 2 (clear aborted) first, then every way of ``T`` is written
again from the host's copy, then the commit is requested again. A write lost
during the recovery sets ABORTED[T] again, so the next commit is refused.

5.2 Command channel
-------------------

The register file sends one command at a time to the controller with a
request and acknowledge handshake, in the order listed: LOAD_ACTIVE after a
reset, then an accepted commit, then a queued table write. A commit is
accepted only while no table write is busy, so a SET_ACTIVE is never sent
ahead of a write the host issued before it. Each command is acknowledged
after it has taken effect, as listed below.

================  ===========================================================
Command           Takes effect
================  ===========================================================
WRITE_BUCKET      the SRAM has taken the last of its three words
WRITE_OVERFLOW    the way register is written, with no probe in flight
SET_ACTIVE        the mirror bit is written, with no probe in flight
LOAD_ACTIVE       all 128 mirror bits are written and the mirror is loaded
================  ===========================================================

A probe reads its bucket in SRAM order and compares it against the mirror
and the overflow ways in a later cycle. The controller therefore changes the
mirror or an overflow way only when no probe is between its first read and
its compare, so every lookup sees one state of the table.

5.3 Commit and drain
--------------------

On the acknowledge of SET_ACTIVE the register file flips ACTIVE_GEN[T] and
runs a drain timer of ``DRAIN`` = 1,024 ``host_clk`` cycles (20.48 us). A
frame whose source lookup used the old generation makes its destination
lookup in that generation, and the drain must outlast it. The longest such
lookup is derived below.

==========================================================  =========
Contribution                                                Time
==========================================================  =========
``DST_BOUND``, source answer to destination accepted        2.73 us
four requests of the port ahead, each behind seven others,  0.77 us
32 probes of 3 ``sram_clk`` cycles
table commands interleaved, at most three of 42 cycles,     1.01 us
one per QSPI register write (1.28 us)
FIFO crossings and the compare pipeline, 30 cycles          0.24 us
Total                                                       4.75 us
==========================================================  =========

The drain is 4.3 times this figure. No term depends on the number of
tenants, so ``DRAIN`` stays at 1,024 cycles with 128 tenants. The drain and
the hold-off are per commit. A commit of one tenant holds back only the
reuse of that tenant's old generation, and lookups of every tenant go on
during it. One commit is busy at a time, so an update of all 128 tenants
takes at least 128 commits of a COMMIT write, the drain and a status read
(1.2 + 20.48 + 1.52 = 23.2 us) and 128 syncs of a write and a read (2.72
us), 3.3 ms in all before any table write is counted. The timer starts at the acknowledge,
which comes after the mirror has flipped, so it never starts early. An
SRAM-domain reset during the drain does not stop the timer, because the
register file already holds the new bit and LOAD_ACTIVE restores it.

5.4 SRAM-domain reset
---------------------

A reset of the SRAM domain loses the command in flight, every lookup in the
FIFOs or the pipeline, and the mirror. A lost table write or commit sets
ABORTED for its tenant, and a lost commit leaves ACTIVE_GEN unchanged. After
the release the register file sends LOAD_ACTIVE before any other command.
Lookups stay refused, with ``lk_req_ready`` and STATUS bit 13 low, until
LOAD_ACTIVE has executed and a hold-off of ``HOLDOFF`` = 512 ``sram_clk``
cycles (4.10 us) has passed. LOAD_ACTIVE carries all 128 active bits in one
command, so the hold-off does not grow with the tenants.

The hold-off covers a commit whose SET_ACTIVE took effect but whose
acknowledge was lost in the reset. Frames judged in that window used the new
generation, which the host will rewrite during its recovery. Such a frame
got its source answer before the reset began, so it must have its
destination request accepted within ``DST_BOUND`` (2.73 us) of that time.
The hold-off alone exceeds this, so the access check drops every such frame
as LOOKUP_LATE.

5.5 Model
---------

The model has two tenants, three keys in one bucket of two ways and one
overflow way, a host that follows section 5.1 but never reads
TBL_STATUS.lost, the register file with its queue of one table write, the
controller with its mirror, one frame in flight with its source and
destination lookups, uplink lookups with ``use_active`` set, and one
SRAM-domain reset at any point. Tenant 0 owns two keys and may give key 0 a
new value, tenant 1 owns one key. Tenant 0 makes two updates and tenant 1
one. A message that the receiving state does not expect is an error. The
properties are listed below.

===================================================  ========================
Property                                             Checked as
===================================================  ========================
a commit makes live exactly the staged table         assertion at SET_ACTIVE
a source or uplink lookup sees the committed table,  assertion at each lookup
or the staged one while its SET_ACTIVE is unacked
a frame's destination lookup sees the table its      assertion at the
source lookup saw                                    destination lookup
mirror and ACTIVE_GEN agree while lookups run        invariant
no lookup on an unloaded mirror                      invariant
every update can finish                              liveness, and no stuck
                                                     state
===================================================  ========================

``make model`` runs three steps. The safety run has frames and no liveness
property. The liveness run leaves frames out, which keeps it inside five
minutes, and the drain then never waits. The fault runs switch on one fault
each and pass only when Rumur reports a counterexample. The figures below
come from one run of ``make model`` with Rumur v2025.02.02 on two threads.

===================  ===========  ========  =================================
Run                  States       Time      Result
===================  ===========  ========  =================================
safety               7,281,301    154 s     no error
liveness             1,147,616    55 s      no error
SKIP_SYNC                                   commit makes a table live that
                                            differs from the staged table
SKIP_DRAIN                                  frame judged by two tables
SKIP_HOLDOFF                                frame judged by two tables
CLEAR_AFTER_WRITES                          commit makes a table live that
                                            differs from the staged table
SKIP_BUSY_CHECK                             commit makes a table live that
                                            differs from the staged table
SKIP_LOAD                                   mirror disagrees with ACTIVE_GEN
===================  ===========  ========  =================================

The model leaves out the following. Time is abstract, so ``DST_BOUND``,
``DRAIN`` and ``HOLDOFF`` appear only as the orderings they guarantee. Keys
sharing a stored key across tenants, placement across several buckets and
more than one overflow way are not modelled, and neither is the key hash.
There is one frame in flight, one reset per run and at most two updates per
tenant. Bucket writes are atomic. A PLL_SRAM lock loss can leave the word
being written with undefined data, which may belong to the other way of the
bucket, and lookups of that bucket can use it until the host writes the whole
bucket again, which it does before its recovery commit. The lookup pipeline
is not modelled cycle by cycle, because it reads the mirror but never writes
protocol state. Its rule, that the mirror and the overflow ways change only
with no probe in flight, is checked by an assertion in the controller
testbench and by the planted fault that breaks it.

5.6 Directed tests from the counterexamples
-------------------------------------------

Every counterexample of the fault runs is a directed test, listed below with
the testbench that holds it.

===================  ==========================================================
Counterexample       Test
===================  ==========================================================
SKIP_SYNC            ``second_update_after_sync`` in the SRAM controller
                     testbench. The refusal of a commit while UNSYNCED is set
                     belongs to the register file testbench.
SKIP_DRAIN           ``old_generation_during_drain`` in the SRAM controller
                     testbench. The drain timer belongs to the register file
                     testbench.
SKIP_HOLDOFF         ``destination_after_reset`` in the SRAM controller
                     testbench
CLEAR_AFTER_WRITES   host procedure, for the top-level update test: a table
                     write lost in a reset during recovery
SKIP_BUSY_CHECK      register file testbench: a commit requested while a table
                     write is queued must be refused
SKIP_LOAD            ``request_after_reset`` and ``reset_mid_write`` in the
                     SRAM controller testbench
===================  ==========================================================

5.7 Decisions the model forced
------------------------------

The first version of the protocol cleared ABORTED after the host had written
the staged entries again. With a host that does not read TBL_STATUS.lost, a
rewrite lost to a reset was then cleared with the flag and the commit went
through (fault CLEAR_AFTER_WRITES). The flag is now cleared before the
rewrite.

A SET_ACTIVE that took effect but whose acknowledge was lost left frames
judged by a generation the host then rewrote (fault SKIP_HOLDOFF). The
controller now holds lookups off for 512 ``sram_clk`` cycles after
LOAD_ACTIVE.

Table writes queue behind an outstanding commit rather than share the
channel, and a commit is refused while a write is queued, so a SET_ACTIVE
never overtakes an earlier write (fault SKIP_BUSY_CHECK).
