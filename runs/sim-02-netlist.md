# Netlist smoke test

`tests/netlist/run_netlist.py` synthesized `tsd_top` with the prototype's
sources and options (`synth_ecp5 -nowidelut`), with the behavioral clock
divider in place of the PLL so the core clock can be simulated, and ran the
`basic` scenario on the mapped netlist in Verilator. The RTL was that of
commit f473754.

| Step | Time |
|---|---|
| synthesis | 4.8 min |
| Verilator build of the netlist | 23.4 min |
| `basic` simulation (10 us of simulated time per second) | 749 s |
| total | 36.0 min |

All 12 blocks matched the model and the 14 testbench checks passed. The
netlist held 172 DP16KD, 99 MULT18X18D, 38,960 LUT4, 6,572 CCU2C, 112
TRELLIS_DPR16X4 and 30,059 flip-flops.

The same run on a copy with one constant changed in `class_split.sv`
(254 for 255) failed with 14 failures, among them blocks with 106 words
different and wrong `THRESHOLD` and `REGION_COUNT` registers.

The yosys simulation models of DP16KD and MULT18X18D have no behaviour, so
the run uses models of the two cells written for this test
(`tests/netlist/ecp5_cells.v`), for the modes that the netlist uses. They
are the weakest part of this check. The first run exceeds the 20 minutes
allowed to one run because of the Verilator build; a rerun with unchanged
sources reuses the build and takes the simulation time only.
