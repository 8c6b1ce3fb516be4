rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/event_crossing.sv
