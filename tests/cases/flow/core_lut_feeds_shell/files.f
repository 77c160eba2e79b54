tests/cases/flow/core_lut_feeds_shell/tie_shell.sv
tests/cases/flow/core_lut_feeds_shell/tie_core.sv
tests/cases/flow/core_lut_feeds_shell/tie_top.sv
