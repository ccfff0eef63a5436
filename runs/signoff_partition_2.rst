Partition sign-off after the budget change
==========================================

``signoff run signoff/xtc_partition.toml --record`` was run on 2026-12-23
on the partition rebuilt from commit ``066a4f2`` (new port budgets), 8
threads, 7 min 34 s: SIGNOFF PASS, 28 checks passed, figures in
runs/signoff.csv.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, worst of modes, corners   0.156 ns
Hold slack, worst of modes, corners    0.068 ns
Power, workload, typical corner        20.10 mW
Cell area                              373,100 um2 of a 954,786 um2 outline
Synthesized cells                      17,427
=====================================  ==========================================

The setup slack fell from 0.714 ns to 0.156 ns with the resynthesis that
the new constraints caused; the worst path is the lag select and replica
sum from the active lag-slot registers (Flat timing and bus plan on the
routed design).
