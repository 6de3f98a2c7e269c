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
prove: read_slang --ignore-assertions --allow-use-before-declare fpc_pkg.sv fpc_clkgate.sv icg_formal.sv fpc_rf128x64.sv fpc_ram256x64.sv fakeregfile_128x64.sv fakeram_256x64.sv fpc_bank_count.sv fpc_bank_table.sv fpc_bank.sv bank_gates_check.sv --top bank_gates_check
narrow: read_slang --ignore-assertions --allow-use-before-declare fpc_pkg.sv fpc_clkgate.sv icg_formal.sv fpc_rf128x64.sv fpc_ram256x64_narrow.sv fakeregfile_128x64.sv fakeram_256x64.sv fpc_bank_count.sv fpc_bank_table.sv fpc_bank.sv bank_gates_check.sv --top bank_gates_check
cd bank_gates_check
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
add -assert seq0_write_covered
rename -enumerate -pattern seq0_write_covered_% t:$assert
add -assert seq0_read_covered
rename -enumerate -pattern seq0_read_covered_% t:$assert
add -assert seq1_write_covered
rename -enumerate -pattern seq1_write_covered_% t:$assert
add -assert seq1_read_covered
rename -enumerate -pattern seq1_read_covered_% t:$assert
add -assert way0_covered
rename -enumerate -pattern way0_covered_% t:$assert
add -assert way1_covered
rename -enumerate -pattern way1_covered_% t:$assert
cd ..
prep -top bank_gates_check
memory_map

[files]
rtl/fpc_pkg.sv
rtl/common/fpc_clkgate.sv
tests/cases/icg_formal.sv
rtl/common/fpc_rf128x64.sv
rtl/common/fpc_ram256x64.sv
tests/cases/fpc_ram256x64_narrow.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeram_256x64.sv
rtl/top/fpc_bank_count.sv
rtl/top/fpc_bank_table.sv
rtl/top/fpc_bank.sv
tests/cases/bank_gates_check.sv
