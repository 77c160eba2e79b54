tests/cases/shell_record/design/tie_shell.sv
tests/cases/shell_record/design/tie_core.sv
tests/cases/shell_record/design/tie_top.sv
