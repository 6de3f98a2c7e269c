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
prove: read_slang fpc_pkg.sv fpc_vl.sv fpc_flitbuf.sv fpc_rf128x64.sv fakeregfile_128x64.sv flitbuf_queue_check.sv --top flitbuf_queue_check
reach: read_slang -DREACH fpc_pkg.sv fpc_vl.sv fpc_flitbuf.sv fpc_rf128x64.sv fakeregfile_128x64.sv flitbuf_queue_check.sv --top flitbuf_queue_check
prep -top flitbuf_queue_check

[files]
rtl/fpc_pkg.sv
rtl/port/fpc_vl.sv
rtl/port/fpc_flitbuf.sv
rtl/common/fpc_rf128x64.sv
rtl/macros/fakeregfile_128x64.sv
tests/cases/flitbuf_queue_check.sv
