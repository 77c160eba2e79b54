# CI time of the 128-tenant build

## 1. Cause

`make ci` of aa80dde was run in a clean clone under `/usr/bin/time`. It took
33 min 5 s and exited with 2, because the planted-fault check could not
finish:

    python3 scripts/plant_bugs.py run --jobs 4
    planted faults: cannot run: Command '['make', '-s', 'unit-shaper']' timed out after 1800 seconds

Row F005 had been caught by the first shaper case, but the shaper bench ran
every case of both variants one after another whatever the result. With the
mutant the 128-tenant case `rebase_port_down` runs for minutes instead of
seconds (it was still running after 240 s in section 4), under a time-out of
20 minutes per case. When the row's 1,800 s ran out, only `make` was
stopped, and the bench under it went on running in the deleted tree until
it was stopped by hand. Row F010 was slow in the editor bench as well. Its
failing cases run to the bench's cycle limit, so its first variant took
6 min 35 s against 4 s.

Synthesis shared the four top-level job slots with the other checks, so the
one-line copy of the core port list waited for a free slot until the tag
core was done, nine minutes after its inputs were ready. The two shell
netlists were then made after the cores instead of beside them, which put
`synth-ci-known` at 19 min 11 s. `tb-ci` started only after the short
checks had freed a slot, and its 45 cases took 5,510 s in four jobs. The
shaper bench alone took 189 s of the unit benches.

## 2. Fix

The changes touch the benches, the fault script and the Makefile, and no
RTL, flow script or constraint.

* The shaper bench runs its cases four at a time (`UNIT_JOBS`) from
  `shaper_cases.py run`, each stopped after 120 s, about ten times the
  longest case seen. A stopped case fails with its own line and its log is
  not checked. The 128-tenant cases stop after 240 s.
* Every other unit simulation is stopped after about ten times its run time
  (60 s, 600 s for the crossbar), where the limits were 600 to 1,200 s or
  none. A stopped run fails.
* With `UNIT_FAIL_FAST=1` the shaper bench ends at its first failing case,
  and the access and editor benches at their first failing variant.
  `plant_bugs.py` sets it with `UNIT_JOBS=2` for every row, starts the rows
  longest check first and prints each row's time. A row's check runs in a
  session of its own, so a row stopped by its 1,800 s is stopped with every
  simulation under it. The normal `make unit` still runs and reports every
  case.
* `make ci` starts the checks longest first under `-j5`. Synthesis runs with
  five jobs of its own, so its flow script tests, shells and cores run at
  once, `tb-ci` with eight jobs and the planted faults with three rows at a
  time. The CI cases are ordered by their times in two runs.

## 3. Results

Every run below was made on the project's shared machine in a clean clone,
limited to 8 of its 15 cores with `taskset -c 0-7`, beside nine or ten
place-and-route runs and, until 03:56, two full-length simulations. The
load average is the 1-minute figure of the whole machine, sampled every
30 s. CPU time is user plus system time of every process that `make`
waited for.

| Run                             | Commit  | Wall time   | CPU time | Load, min / median / max | Result                          |
|---------------------------------|---------|-------------|----------|--------------------------|---------------------------------|
| `make ci`, 03:36 to 04:09       | aa80dde | 33 min 5 s  | 5,980 s  | 11.1 / 17.6 / 22.0       | exit 2, faults did not finish   |
| `make ci`, 04:37 to 04:52       | a08edac | 14 min 44 s | 4,728 s  | 9.1 / 18.6 / 21.9        | exit 0, every check passed      |
| `.ci/run`, 04:56 to 05:13       | 0e05894 | 16 min 40 s | 4,882 s  | 10.1 / 20.2 / 23.7       | exit 0, every check passed      |

The CPU time of aa80dde leaves out the bench that went on after its row was
stopped. The targets that set the length of each `make ci` run are listed
below, from the dates of their output files.

| Target           | aa80dde                                | a08edac                                  | 0e05894 (`.ci/run`)                      |
|------------------|----------------------------------------|------------------------------------------|------------------------------------------|
| `synth-ci-known` | 19 min 11 s, shells after the cores    | 7 min 0 s, shells beside the cores       | 9 min 51 s                               |
| `tb-ci`          | ended at 29 min 44 s, cases 5,510 s    | 14 min 44 s, cases 5,335 s, builds 172 s | 16 min 40 s, cases 5,869 s, builds 234 s |
| `unit`           | ended at 4 min 1 s                     | ended at 4 min 14 s                      | ended at 6 min 54 s                      |
| `faults`         | stopped at 33 min 5 s                  | 12 of 12 caught before `tb-ci` ended     | 12 of 12 caught before `tb-ci` ended     |

`tb-ci` is now the longest check. Its cases used 5,335 s and 5,869 s of the
8 cores in the two runs, so on this machine it cannot end much sooner with
more jobs. In `.ci/run` the fault rows took 0 to 15 s each, except F010
(60 s, stopped by the editor's time-out) and F011 (153 s, most of it the
crossbar bench's Verilator build).

The unit benches were also run one at a time with `make unit-<bench>` under
`/usr/bin/time` at a load of 10 to 11, with the results below. The crossbar
figures include its Verilator build in both columns.

| Bench         | aa80dde | 69c9ae1 and cc90a4d |
|---------------|---------|---------------------|
| `unit-shaper` | 189.1 s | 67.1 s              |
| `unit-xbar`   | 105.2 s | 104.4 s             |
| `unit-sram`   | 24.5 s  | 31.3 s              |
| `unit-access` | 10.2 s  | 10.9 s              |
| `unit-editor` | 6.7 s   | 6.6 s               |
| `unit-parser` | 2.7 s   | 3.2 s               |
| `unit-mac`    | 2.5 s   | 2.2 s               |
| `unit-shell`  | 1.4 s   | 2.0 s               |

`make faults` of 371b2d8 alone took 106 s of wall time and 286 s of CPU time
with four rows at a time, and caught all 12 rows.

## 4. Checks seen to fail

Each changed check was run on a bad input, with the outcomes below.

| Check                               | Bad input                                                       | Outcome                                                                  |
|-------------------------------------|-----------------------------------------------------------------|--------------------------------------------------------------------------|
| shaper bench, fail-fast             | rows F002, F003, F005, F006 and F007 in `make faults`           | each caught after 2 to 5 of 21 cases had started, F005 in 10 s           |
| shaper case time-out, normal run    | `shaper_cases.py run --limit 3` on the unchanged shaper         | 11 cases `finished within the time-out (stopped after 3 s)`, exit 1      |
| 128-tenant case time-out, normal run | row F005 planted, `make unit-shaper` without fail-fast          | every case run, `rebase_port_down: no result` and `FAIL stopped with exit 124` in both variants, make exit 2 after 588 s |
| editor time-out                     | row F010 in `make faults`                                       | `FAIL  vvp stopped with exit 124` after 60 s, caught                     |
| access fail-fast                    | rows F004, F008, F009 and F012                                  | caught at `access_check_0` (30 to 75 failures)                           |
| row time-out of `plant_bugs.py`     | row F002 with the limit set to 8 s                              | `cannot run ... timed out after 8 seconds`, exit 1, no process left      |

The first run of the shaper time-out raised an exception on the cut last
line of a stopped case's log and left the other cases unreported. It still
exited with 1. 27e964f reports a stopped case by its time-out alone.

## 5. On all 15 cores

`.ci/run` was run once more in a clean clone of 9781b6a, which adds the
block RAM plan of the flow and documents to these changes, with an empty
HOME and no core limit, beside three place-and-route runs, the load
average reading 10.1 over the 15 minutes that ended with it. It took 8 min
20 s and passed, with 45 of 45 top-level cases and
12 of 12 planted faults. `.ci/run` of 01d60d7, which adds the two-cycle
host dispatch of the shaper and the planted-fault row that follows it, took
7 min 57 s the same way beside two place-and-route runs and passed with
45 of 45 cases and 12 of 12 faults.

## 6. Not measured

The CI machine and an idle machine were not used, so the time of `make ci`
there is not known from a run. The job counts were chosen for 15 cores. `tb-ci` with more than eight jobs, and
`make release`, were not timed. The access, crossbar, parser, SRAM, MAC
and shell time-outs were not seen to stop a hung run, because no planted
fault hangs those benches. The sub-make of synthesis prints
`warning: -j5 forced in submake: resetting jobserver mode` into
`build/ci/synth-ci.log` under `make ci`, which the log check ignores.
