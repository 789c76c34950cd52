`verilator_config

// The behavioural models of kit cells and macros are not design RTL.
lint_off -file "*models/*"

// The chains are stitched after placement, which connects scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vireo_tr.sv" -match "*'scan_in'*"

// Only the record of the look-ahead detector and the error of the loop detector are used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vireo_tr.sv" -match "*'ahead_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vireo_tr.sv" -match "*'loop_record'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vireo_tr.sv" -match "*'loop_index'*"

// Byte-address bits [1:0] and the data bits above every register field are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vtr_apb_regs.sv" -match "*'apb_paddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vtr_apb_regs.sv" -match "*'apb_pwdata'[31:24]*"
