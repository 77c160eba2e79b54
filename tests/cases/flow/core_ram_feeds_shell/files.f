tests/cases/flow/core_ram_feeds_shell/tie_shell.sv
tests/cases/flow/core_ram_feeds_shell/tie_core.sv
tests/cases/flow/core_ram_feeds_shell/tie_top.sv
