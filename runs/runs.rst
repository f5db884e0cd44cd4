Runs
====

One row for each run that decided something. Slack is at SS in ``func``;
area is standard cells and SRAMs.

======== ========== ========== ======== ======== ========= ===== =========== ===========================
Commit   Stage      WNS (ps)   TNS (ps) Hold     Overflow  DRC   Area (um2)  Record
======== ========== ========== ======== ======== ========= ===== =========== ===========================
2ddc672  synthesis  --         --       --       --        --    21,339      synthesis-first.rst
a6ffd50  placement  +20.6      0        not run  not run   --    20,388      place-a6ffd50.rst
======== ========== ========== ======== ======== ========= ===== =========== ===========================
