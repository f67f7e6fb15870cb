# The core reset is the synchronizer output passed through two plain flops,
# so that it asserts on a clock edge: the synchronizer output and the first
# flop each have exactly one reader, the first a flop without asynchronous
# reset, the second an inverter, and the core reset comes from such a flop.
hierarchy -top crx_top
proc
opt_clean
cd crx_top
select -assert-count 1 w:reset_sync_n %co1 w:reset_sync_n %d
select -assert-count 1 w:reset_sync_n %co1 w:reset_sync_n %d t:$dff %i
select -assert-count 1 w:reset_pipe_n %co1 w:reset_pipe_n %d
select -assert-count 1 w:reset_pipe_n %co1 w:reset_pipe_n %d t:$not t:$logic_not %u %i
select -assert-count 1 w:core_reset %ci1 w:core_reset %d
select -assert-count 1 w:core_reset %ci1 w:core_reset %d t:$dff %i
