vt_leakage.py sums the SS leakage of a gate-level netlist by threshold voltage from the installed ASAP7 Liberty files, with every RVT cell as its LVT twin and with 35% of the cells as SLVT, and prints the delay and leakage of each cell type's three threshold voltages at 40 ps and 4 fF; it was run as ``python3 runs/probes/vt_leakage/vt_leakage.py --power-report POWER_DIR/instances.tsv 6_final.v`` on release 1.4's counter clear ECO result and sign-off's instance power report of run signoff-b9b0ca4.
