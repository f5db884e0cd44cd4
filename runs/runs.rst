Runs
====

One row for each run that decided something. Slack is at SS in ``func``;
area is standard cells and SRAMs.

======== ========== ========== ======== ======== ========= ===== =========== ===========================
Commit   Stage      WNS (ps)   TNS (ps) Hold(ps) Overflow  DRC   Area (um2)  Record
======== ========== ========== ======== ======== ========= ===== =========== ===========================
2ddc672  synthesis  --         --       --       --        --    21,339      synthesis-first.rst
a6ffd50  placement  +20.6      0        not run  not run   --    20,388      place-a6ffd50.rst
2efb9f5  clock tree +8.7       0        -0.7     --        --    --          cts-route-trial.rst
2efb9f5  global rt  -6.0       -11.3    -19.8    0         --    --          cts-route-trial.rst
5b4179c  clock tree +16.1      0        +0.4     --        --    --          cts-5b4179c.rst
======== ========== ========== ======== ======== ========= ===== =========== ===========================
