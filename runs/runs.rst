Runs
====

One row for each run that decided something. Setup slack is at SS in
``func``, hold the worst of SS and FF; routed rows are sign-off's figures,
the others the flow's, and so is the routed row of commit 4dc343b, which
sign-off did not time, and the routed row of commit a1098c2, which has the
flow's extraction before its timing ECO; the row of commit bd5dd86 is that
block after the ECO, signed off at commit 554e664; the release row is
that block rebuilt from an empty build folder and signed off with the
release bars. The routed row of commit 11de528 is the flow's extraction
before the ECO of release 1.1. The rows of commit a058b8f are the first
block of the RTL with R23's fix; its routed row is the flow's extraction,
and the row of commit ceefdaf is that block after the ECO, rebuilt at
commit 3918111 and signed off with ``--record`` at commit 7593876; its
release row is that block built a third time and signed off with the
release bars at commit 19c2a7c. DRC
counts the router's markers. Area is standard cells and SRAMs.

======== ========== ========== ======== ======== ========= ===== =========== ===========================
Commit   Stage      WNS (ps)   TNS (ps) Hold(ps) Overflow  DRC   Area (um2)  Record
======== ========== ========== ======== ======== ========= ===== =========== ===========================
2ddc672  synthesis  --         --       --       --        --    21,339      synthesis-first.rst
a6ffd50  placement  +20.6      0        not run  not run   --    20,388      place-a6ffd50.rst
2efb9f5  clock tree +8.7       0        -0.7     --        --    --          cts-route-trial.rst
2efb9f5  global rt  -6.0       -11.3    -19.8    0         --    --          cts-route-trial.rst
5b4179c  clock tree +16.1      0        +0.4     --        --    --          cts-5b4179c.rst
68548e0  global rt  -12.9      -109.7   -6.2     0         --    --          route-68548e0.rst
68548e0  routed     +34.1      0        -8.6     0         6     21,632      route-68548e0.rst
86af839  placement  +34.6      0        not run  not run   --    --          cts-cf9f958.rst
cf9f958  clock tree +12.9      0        +1.7     --        --    --          cts-cf9f958.rst
43a7f32  global rt  +1.7       0        -7.9     0         --    --          route-cf9f958.rst
43a7f32  routed     +5.3       0        -15.5    0         0     21,681      route-cf9f958.rst
4dc343b  placement  +4.7       0        not run  not run   --    20,435      route-4dc343b.rst
4dc343b  clock tree -22.8      -702.5   -2.1     --        --    --          route-4dc343b.rst
4dc343b  global rt  -0.6       -1.3     -17.6    0         --    --          route-4dc343b.rst
4dc343b  routed     +13.9      0        -15.6    0         0     21,633      route-4dc343b.rst
251ba9b  placement  +2.6       0        not run  not run   --    20,620      route-a1098c2.rst
a1098c2  clock tree -15.2      -470.6   -1.8     --        --    --          route-a1098c2.rst
a1098c2  global rt  -3.9       -20.5    +4.5     0         --    --          route-a1098c2.rst
a1098c2  routed     +14.2      0        -7.7     0         0     --          route-a1098c2.rst
bd5dd86  ECO        +11.0      0        +0.6     0         0     21,778      route-a1098c2.rst
ca4a500  release    +11.0      0        +0.6     0         0     21,778      release-1.0.rst
11de528  placement  +4.9       0        not run  not run   --    20,620      release-1.1.rst
11de528  clock tree +11.1      0        -1.1     --        --    --          release-1.1.rst
11de528  global rt  +6.1       0        +5.0     0         --    --          release-1.1.rst
11de528  routed     +31.5      0        -3.1     0         0     --          release-1.1.rst
a058b8f  placement  -1.2       -1.2     not run  not run   --    20,654      route-a058b8f.rst
a058b8f  clock tree +13.8      0        +2.5     --        --    --          route-a058b8f.rst
a058b8f  global rt  +9.9       0        +5.0     0         --    --          route-a058b8f.rst
a058b8f  routed     +39.3      0        -0.7     0         0     --          route-a058b8f.rst
ceefdaf  ECO        +38.4      0        +1.3     0         0     21,210      route-a058b8f.rst
19c2a7c  release    +38.4      0        +1.3     0         0     21,210      route-a058b8f.rst
======== ========== ========== ======== ======== ========= ===== =========== ===========================
