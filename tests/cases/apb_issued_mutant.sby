[tasks]
cleared_in_done: invariants
never_cleared: invariants never

[options]
cleared_in_done: mode prove
never_cleared: mode prove
never_cleared: expect fail
multiclock on

[engines]
abc pdr

[script]
cleared_in_done: exec -expect-return 0 -- sh mutate.sh done
never: exec -expect-return 0 -- sh mutate.sh never
read_slang --ignore-assertions fpc_pkg.sv fpc_sync.sv fpc_apb.sv fpc_apb_mutant.sv apb_issued_mutant_miter.sv --top apb_issued_mutant_miter
cd apb_issued_mutant_miter
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
add -assume same_start
rename -enumerate -pattern same_start_% t:$assume
add -assert equivalent
rename -enumerate -pattern equivalent_% t:$assert
cd ..
prep -top apb_issued_mutant_miter
memory_map

[files]
${ECO_SRC}/rtl/fpc_pkg.sv
${ECO_SRC}/rtl/common/fpc_sync.sv
${ECO_SRC}/rtl/top/fpc_apb.sv
tests/cases/apb_issued_mutant_miter.sv

[file mutate.sh]
# done: port_issued takes the netlist's logic with the idle match inverted, so it is cleared
# in the bank and done states and held in idle (top control mutant 95).
# never: port_issued is never cleared once a status request is issued; this copy differs
# from the check and the proof must fail on it.
branch="      endcase"
if [ "$(grep -c -x -F "$branch" fpc_apb.sv)" != 1 ] || [ "$(grep -c '^module fpc_apb$' fpc_apb.sv)" != 1 ]; then
  echo "mutate.sh: the end of the core state case or the module line is not found exactly once in fpc_apb.sv"
  exit 1
fi
case "$1" in
  done) added="      port_issued <= core_state == CORE_PORT ? port_issued || port_issue : core_state != CORE_IDLE ? 1'b0 : port_issued;" ;;
  never) added="      port_issued <= core_state == CORE_PORT ? port_issued || port_issue : port_issued;" ;;
  *) echo "mutate.sh: unknown mutant $1"; exit 1 ;;
esac
awk -v branch="$branch" -v added="$added" '{ print } $0 == branch { print added }' fpc_apb.sv \
  | sed -e 's/^module fpc_apb$/module fpc_apb_mutant/' > fpc_apb_mutant.sv
diff fpc_apb.sv fpc_apb_mutant.sv
test "$(diff fpc_apb.sv fpc_apb_mutant.sv | grep -c '^>')" = 2
