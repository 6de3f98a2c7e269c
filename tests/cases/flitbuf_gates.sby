[tasks]
prove
narrow

[options]
mode prove
narrow: expect fail
timeout 300

[engines]
abc pdr

[script]
prove: read_slang --ignore-assertions fpc_pkg.sv fpc_clkgate.sv icg_formal.sv fpc_rf128x64.sv fakeregfile_128x64.sv fpc_flitbuf.sv flitbuf_gates_check.sv --top flitbuf_gates_check
narrow: read_slang --ignore-assertions fpc_pkg.sv fpc_clkgate.sv icg_formal.sv fpc_rf128x64_narrow.sv fakeregfile_128x64.sv fpc_flitbuf.sv flitbuf_gates_check.sv --top flitbuf_gates_check
cd flitbuf_gates_check
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
add -assert ram0_write_covered
rename -enumerate -pattern ram0_write_covered_% t:$assert
add -assert ram0_read_covered
rename -enumerate -pattern ram0_read_covered_% t:$assert
add -assert ram1_write_covered
rename -enumerate -pattern ram1_write_covered_% t:$assert
add -assert ram1_read_covered
rename -enumerate -pattern ram1_read_covered_% t:$assert
cd ..
prep -top flitbuf_gates_check
memory_map

[files]
rtl/fpc_pkg.sv
rtl/common/fpc_clkgate.sv
tests/cases/icg_formal.sv
rtl/common/fpc_rf128x64.sv
tests/cases/fpc_rf128x64_narrow.sv
rtl/macros/fakeregfile_128x64.sv
rtl/port/fpc_flitbuf.sv
tests/cases/flitbuf_gates_check.sv
