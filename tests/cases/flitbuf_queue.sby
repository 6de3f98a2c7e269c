[tasks]
prove
reach

[options]
prove: mode prove
reach: mode bmc
reach: depth 8
reach: expect fail

[engines]
prove: abc pdr
reach: smtbmc yices

[script]
read_slang --ignore-assertions fpc_pkg.sv fpc_clkgate.sv icg_formal.sv fpc_vl.sv fpc_flitbuf.sv fpc_rf128x64.sv fakeregfile_128x64.sv flitbuf_queue_check.sv --top flitbuf_queue_check
cd flitbuf_queue_check
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
prove: add -assert sram0_write_rule
prove: rename -enumerate -pattern sram0_write_rule_% t:$assert
prove: add -assert sram1_write_rule
prove: rename -enumerate -pattern sram1_write_rule_% t:$assert
prove: add -assert sram0_lone_flit0
prove: rename -enumerate -pattern sram0_lone_flit0_% t:$assert
prove: add -assert sram1_lone_flit0
prove: rename -enumerate -pattern sram1_lone_flit0_% t:$assert
reach: add -assert sram1_never_waits
reach: rename -enumerate -pattern sram1_never_waits_% t:$assert
cd ..
prep -top flitbuf_queue_check
memory_map

[files]
rtl/fpc_pkg.sv
rtl/common/fpc_clkgate.sv
tests/cases/icg_formal.sv
rtl/port/fpc_vl.sv
rtl/port/fpc_flitbuf.sv
rtl/common/fpc_rf128x64.sv
rtl/macros/fakeregfile_128x64.sv
tests/cases/flitbuf_queue_check.sv
