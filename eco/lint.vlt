`verilator_config

// Kit models
lint_off -file "*/platforms/asap7/verilog/*"
