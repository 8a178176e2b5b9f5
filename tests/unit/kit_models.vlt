`verilator_config
lint_off -file "*fakeram_256x128*.v"
lint_off -rule SPECIFYIGN -file "*fakeram_256x128*.v"
lint_off -rule DECLFILENAME -file "*icg_cell.sv"
