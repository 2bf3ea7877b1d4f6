// Yosys's ECP5 models of the fabric cells. Its cells_sim_ecp5.v is not read, because its BB clashes
// with the project's model and its DP16KD is a blackbox.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
