# Crossbar unit testbench

`xbar_tb.sv` is a self-checking Verilator testbench of the `xbar` unit
(ingress buffers, crossbar and egress queues, section 4.8 of the
specification). It drives the eight guarded streams with line-rate pacing,
plays the shaper by answering every admission bit with a descriptor after a
random delay, and reads the eight egress streams with sinks that run at full
speed, at line rate or not at all. It prints one line per case and closes
with `N passed, M failed`.

## Running

`make test` lints the RTL with Verilator `-Wall`, Icarus Verilog `-g2012`
and yosys `read_slang`, then builds and runs the testbench. `make sim
SEED=n` runs it with another seed. Build output goes to `build/xbar/unit`.
A single case runs with `+only=NAME`, and `+debug` prints the copies
expected, delivered and dropped for every pair of ports.

## Checks

For every pair of ingress and egress port the testbench keeps the frames
announced by forwarding descriptors in order. Each frame that leaves must be
the next one of its pair or a later one, with its bytes, length and egress
header intact. Frames passed over are lost copies, and at the end of a case
the lost copies of each pair must equal the cap drops and hold drops seen on
the unit's internal drop pulses for that pair. The three drop counters read
through `stat_addr` must match the same tallies, and every ingress buffer
must have all 64 pages free again. The cases are listed in section 4.8.8 of
the specification.

## Results

The results below come from the RTL as written in this tree, with
Verilator 5.046.

| Run                                   | Result                                |
|---------------------------------------|---------------------------------------|
| seeds 1 to 7                          | 11 passed, 0 failed for each seed     |
| `egress_throughput`, seed 1           | 25.3 cycles per smallest transfer     |
| `dwrr_shares`, seed 1                 | 0.098, 0.202, 0.301, 0.400            |
| `-GCAP=40`, `head_of_line_held`       | fails, two frames of tenant Y refused |

The last row builds the testbench with a cap of 40 pages (5 KB) and shows
the failure that the cap of 32 pages avoids.

## Planted faults

Each fault below was planted in a copy of the RTL and the whole testbench
was run on it, to show that the checks fail on a bad design. The copies were
made by a script outside the repository, one text substitution each.

| Fault                                          | Cases that failed            |
|------------------------------------------------|------------------------------|
| transfer one word short                        | all 11                       |
| deficit not reduced after a transfer           | dwrr_shares, held_and_released |
| hold timer expires at half the bound           | hold_bound                   |
| cap drops not reported                         | 7 of 11                      |
| cap test one page too strict                   | head_of_line_held            |
| last page of a frame never freed               | all 11                       |
| virtual output queue read out of order         | all 11                       |

The cap fault first passed every case. `head_of_line_held` was then given a
check that port 1 holds exactly the cap for the stopped egress, and the
fault was caught.
