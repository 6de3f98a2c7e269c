[tasks]
saturate12: invariants
saturate6: invariants limit6
saturate6_outputs: limit6

[options]
saturate12: mode prove
saturate6: mode prove
saturate6: expect fail
saturate6_outputs: mode bmc
saturate6_outputs: depth 24
saturate6_outputs: expect fail

[engines]
invariants: abc pdr
saturate6_outputs: abc bmc3

[script]
saturate12: exec -expect-return 0 -- sh mutate.sh 12
limit6: exec -expect-return 0 -- sh mutate.sh 6
read_slang --ignore-assertions fpc_pkg.sv fpc_sync.sv fpc_ltp.sv fpc_ltp_mutant.sv ltp_idle_mutant_miter.sv --top ltp_idle_mutant_miter
cd ltp_idle_mutant_miter
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
add -assume same_start
rename -enumerate -pattern same_start_% t:$assume
invariants: add -assert equivalent
invariants: rename -enumerate -pattern equivalent_% t:$assert
saturate6_outputs: add -assert same_outputs
saturate6_outputs: rename -enumerate -pattern same_outputs_% t:$assert
cd ..
prep -top ltp_idle_mutant_miter
memory_map

[files]
${ECO_SRC}/rtl/fpc_pkg.sv
${ECO_SRC}/rtl/common/fpc_sync.sv
${ECO_SRC}/rtl/port/fpc_ltp.sv
tests/cases/ltp_idle_mutant_miter.sv

[file mutate.sh]
expression="idle_run != 4'(OUTAGE_CYCLES)"
if [ "$(grep -o -F "$expression" fpc_ltp.sv | wc -l)" != 1 ] || [ "$(grep -c '^module fpc_ltp$' fpc_ltp.sv)" != 1 ]; then
  echo "mutate.sh: the idle counter's limit or the module line is not found exactly once in fpc_ltp.sv"
  exit 1
fi
sed -e "s/idle_run != 4'(OUTAGE_CYCLES)/idle_run != 4'($1)/" -e 's/^module fpc_ltp$/module fpc_ltp_mutant/' fpc_ltp.sv > fpc_ltp_mutant.sv
diff fpc_ltp.sv fpc_ltp_mutant.sv
test "$(diff fpc_ltp.sv fpc_ltp_mutant.sv | grep -c '^>')" = 2
