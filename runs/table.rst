Runs
====

One row a run of the layout flow. Slacks are in ps at the slow corner unless
the record says otherwise, and areas are standard-cell area as placed.

===== ======== ============ ============ ========= ========= ========== ===== ========== ========================
run   commit   stage        setup WNS    setup TNS hold WNS  overflow   DRC   area um2   record
===== ======== ============ ============ ========= ========= ========== ===== ========== ========================
001   03a933d  placement    +27.2        0         +21.1     n/a        n/a   30,969     ``001-first-placement``
===== ======== ============ ============ ========= ========= ========== ===== ========== ========================
