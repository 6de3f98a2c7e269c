[tasks]
pending_at_first: invariants
give_up_at_first: invariants give_up

[options]
pending_at_first: mode prove
give_up_at_first: mode prove
give_up_at_first: expect fail

[engines]
abc pdr

[script]
pending_at_first: exec -expect-return 0 -- sh mutate.sh pending
give_up: exec -expect-return 0 -- sh mutate.sh give_up
read_slang --ignore-assertions fpc_pkg.sv fpc_sync.sv fpc_ltp.sv fpc_ltp_mutant.sv ltp_ahead_mutant_miter.sv --top ltp_ahead_mutant_miter
cd ltp_ahead_mutant_miter
add -assume reset_first
rename -enumerate -pattern reset_first_% t:$assume
add -assume same_start
rename -enumerate -pattern same_start_% t:$assume
add -assert equivalent
rename -enumerate -pattern equivalent_% t:$assert
cd ..
prep -top ltp_ahead_mutant_miter
memory_map

[files]
${ECO_SRC}/rtl/fpc_pkg.sv
${ECO_SRC}/rtl/common/fpc_sync.sv
${ECO_SRC}/rtl/port/fpc_ltp.sv
tests/cases/ltp_ahead_mutant_miter.sv

[file mutate.sh]
# pending: gap_pending is set at every good LTP ahead, as if the 64th-in-a-row condition
# were 1 for gap_pending alone (top control mutant 108).
# give_up: synced falls there too, so the first LTP ahead gives up the expected number;
# this copy differs from the check and the proof must fail on it.
branch="    end else if (ahead_ltp) begin"
if [ "$(grep -c -x -F "$branch" fpc_ltp.sv)" != 1 ] || [ "$(grep -c '^module fpc_ltp$' fpc_ltp.sv)" != 1 ]; then
  echo "mutate.sh: the ahead branch or the module line is not found exactly once in fpc_ltp.sv"
  exit 1
fi
case "$1" in
  pending) added="      gap_pending <= 1'b1;" ;;
  give_up) added="      gap_pending <= 1'b1; synced <= 1'b0;" ;;
  *) echo "mutate.sh: unknown mutant $1"; exit 1 ;;
esac
awk -v branch="$branch" -v added="$added" '{ print } $0 == branch { print added }' fpc_ltp.sv \
  | sed -e 's/^module fpc_ltp$/module fpc_ltp_mutant/' > fpc_ltp_mutant.sv
diff fpc_ltp.sv fpc_ltp_mutant.sv
test "$(diff fpc_ltp.sv fpc_ltp_mutant.sv | grep -c '^>')" = 2
