# Pin check of the constraint file

## Run

`scripts/test_pin_check.sh` was run on `constraints/tie_top.lpf` and on every
bad input in `tests/cases/pin_check/`, with the Trellis database of this
machine (`/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json`). The
port list was taken from `rtl/tie_top.sv`. The committed constraints passed
and every bad input failed with the expected error.

```
pin_check: note: ports read from rtl/tie_top.sv
pin_check: note: 182 pins in 6 banks
pin_check: PASS, /work/main/constraints/tie_top.lpf
PASS  rxc_bank6_pins.lpf rejected: rgmii_rxc[0] on R7 (PCLKT6_0) must be on PCLKT7_0
PASS  lvcmos33_in_bank7.lpf rejected: rgmii_txd[5] is LVCMOS33 (3.3 V) in bank 7 at 2.5 V
PASS  duplicate_pin.lpf rejected: pin AH28 used by both sram_a[4] and sram_a[5]
test_pin_check: all passed
```

The results are listed below.

| Input | Errors | Result |
|---|---|---|
| committed constraints | 0 | pass |
| `wrong_bank.lpf` | 1 | rejected |
| `rxc_bank6_pins.lpf` (receive clocks of ports 0 to 3 on the other bank's pins) | 8 | rejected |
| `rxc_not_clock_pin.lpf` | 1 | rejected |
| `lvcmos33_in_bank7.lpf` | 1 | rejected |
| `duplicate_pin.lpf` | 1 | rejected |
| `reference_moved.lpf` | 1 | rejected |
| `missing_locate.lpf` | 1 | rejected |
| `unparsed_statement.lpf` | 2 | rejected |
| `unknown_pin.lpf` | 1 | rejected |
| `top_extra_port.sv`, `top_narrow_bus.sv` | 1 each | rejected |
| missing constraint file, missing database | 1 each | rejected |

The runner itself was seen to fail, with 13 failures, when the check was
replaced by `true` (`PIN_CHECK=true scripts/test_pin_check.sh`).

## Drive strength

A first place-and-route of a pin-only test design with the constraint file
warned `Trellis limitation: DRIVE can only be set on 3V3 IO pins`, because
the 2.5 V outputs carried `DRIVE=8`. The 2.5 V outputs now set only the slew
rate and keep the default drive, and the pin check rejects a drive strength on
a pin that is not at 3.3 V. The same design then placed and routed with no
warning.

## Not checked

The pin check does not check the board side: trace lengths, the PHY strap
settings and the SRAM's own pinout are outside this repository.
