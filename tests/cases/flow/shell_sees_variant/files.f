tests/cases/flow/shell_sees_variant/tie_shell.sv
tests/cases/flow/shell_sees_variant/tie_core.sv
tests/cases/flow/shell_sees_variant/tie_top.sv
