# Counters at resets: a split counter update and the MAC's cut frames

## 1. FWD_BYTES short after a PLL_SYS lock loss

`domain_resets` failed in the tag variant at 440656d:

    checker: FAIL port 4 tenant 3 FWD_BYTES: read 6765, model 6912

A copy of `shaper_counters.sv` with `$display` probes was built in place of
the source (`run_case.py --replace ... --tag dbg`) and gave the frame's
update, in ns:

| Time        | Event                                                    |
|-------------|----------------------------------------------------------|
| 657,517.9   | count taken for tenant 3, mask FWD_FRAMES and FWD_BYTES, 147 bytes |
| 657,549.9   | FWD_FRAMES read and latched                              |
| 657,560.0   | PLL_SYS lock loss forced, `core_clk` stops               |
| 660,816.7   | first edge after the relock: FWD_FRAMES written (31 to 32) |
| 660,827.4   | second edge: the unit reset reaches the counters, state to idle, FWD_BYTES never written |

The unit reset is a register in `core_clk`, so with the clock stopped it
arrives one edge after the clock returns. A SOFT_RESET core reset that lands
between the two add cycles of an update splits it the same way. Section 8.5.5
of the core register specification had the increments of such a frame lost,
not half kept, so the device was at fault.

`count_pending` now has no reset. A reset in mid-update leaves the words not
yet written in `pending_mask`, and the sequencer writes them within 12 cycles
of the release, before the next count is taken. The state machine keeps its
reset. A first version that gated the state register's reset with
`count_pending` cost 7 LUT4 and 3 L6MUX21 in a standalone `synth_ecp5` of
the counters at 128 tenants, and was replaced (cceb2d0).

The shaper was placed and routed alone with the rule of `make ooc UNIT=shaper
CLK=125 PARAMS="-G VARIANT=1 -G TENANTS=128"` (default seed) before and after.
Both critical paths run from the state RAM (`split_ram.ram_high`) to
`host_rdata`, outside the counters, and neither run reported a hold violation.

| Build   | LUT4  | CCU2C | FF    | TRELLIS_COMB | DP16KD | Fmax        |
|---------|-------|-------|-------|--------------|--------|-------------|
| 440656d | 1,309 | 192   | 1,074 | 1,895        | 4      | 151.72 MHz  |
| cceb2d0 | 1,311 | 188   | 1,074 | 1,885        | 4      | 145.35 MHz  |

The drop of 6.4 MHz lies on a path that did not change. A second seed was
not run.

## 2. MAC counters at a core reset in `rebase`

At line rate a frame is always being received and one being sent when the
core is reset. The shell counts the cut receive frame in RX_FIFO_DROPS only
and the transmit frame ended with TX_ER in TX_UNDERRUNS only. The model
counted both as whole frames (tunnel, 440656d):

    checker: FAIL port 0 RX_FRAMES: read 86, expected 87
    checker: FAIL port 0 RX_FIFO_DROPS: read 6, expected 5
    checker: FAIL port 1 TX_FRAMES: read 129, expected 130
    checker: FAIL port 1 TX_BYTES: read 8256, expected 8273

The checker now matches a port's receive counters against every way of
counting its cut frames that section 11.2 of the MAC specification and README
known issue 13 allow, and counts a frame ended with TX_ER only in
TX_UNDERRUNS. Section 11.2 states the transmit rule as the device behaves.

## 3. Results

| Check                                   | Before (440656d)       | After (cceb2d0)  |
|-----------------------------------------|------------------------|------------------|
| `domain_resets` tag                     | 2111 passed, 1 failed  | 2112 passed      |
| `domain_resets` tunnel                  | 2145 passed            | 2145 passed      |
| `rebase` tag                            | 1009 passed, 4 failed  | 1013 passed      |
| `rebase` tunnel                         | 1051 passed, 10 failed | 1061 passed      |
| shaper unit case `reset_in_count`       | 8 passed, 2 failed     | 10 passed        |
| `tests/model/test_reset_counts.py`      | 8 failed               | 8 passed         |

The new checker on the old `domain_resets` tag results still fails on
FWD_BYTES, and the old checker on the new `rebase` results still fails as
before, so each fix is needed for its own case. `make model-test` (606
passed), `make unit-shaper`, `make lint`, `make doc-check` and the top-level
cases `resets`, `r7_clock_loss`, `smoke`, `errors`, `sram_reset`,
`mid_update`, `smallest`, `enable_change`, `role_change` and
`disabled_port` pass in both variants at cceb2d0. The other CI cases, the
four-state run, the netlist smoke run and the planted-fault run were not
run, and no fault row was drawn for the changed lines.

The model still takes a frame without a descriptor before a core reset as
lost when none of its copies arrived. Since cceb2d0 such a frame is counted
in full when the shaper took its verdict and the reset then dropped its
descriptor (crossbar back-pressure at the reset), so a tenant counter can
read one frame above the model there. No case has shown it.
