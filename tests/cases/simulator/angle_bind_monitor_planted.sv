`define MONITOR_FAULT
`include "tests/cases/simulator/angle_bind_monitor.sv"
