Runs
====

One row a run of the layout flow. Slacks are in ps at the slow corner unless
the record says otherwise, and areas are the placer's design area, SRAMs
included. From the
clock tree on, setup and hold are sign-off's worst over both modes and all
corners, and the DRC column counts the router's markers. Runs 007 and 015 had
no sign-off run of their own, and their slacks are the flow's own on the
extracted layout; run 016 built run 015's layouts again and signed them off.

===== ========== ======== ============ ============ ========= ========= ========== ======== ========== ========================
run   date       commit   stage        setup WNS    setup TNS hold WNS  overflow   DRC      area um2   record
===== ========== ======== ============ ============ ========= ========= ========== ======== ========== ========================
001   2026-12-20 03a933d  placement    +27.2        0         +21.1     n/a        n/a      30,969     ``001-first-placement``
002   2026-12-20 c4b444a  GDS          +33.9        0         +5.4      0          75,888   32,144     ``002-first-route``
003   2026-12-20 4ebeafa  placement    +73.6        0         +23.4     n/a        n/a      32,822     ``003-third-holding-word``
004   2026-12-20 c4b444a  GDS          met          0         -2.7      0          75,888   n/a        ``004-whole-signoff``
005   2026-12-20 087383d  GDS          +39.7        0         +0.8      0          n/a      32,268     ``005-hold-margin-sram-lead``
006   2026-12-20 e6b822e  GDS          +52.7        0         +7.4      0          0        35,037     ``006-frozen-rtl-release``
007   2026-12-20 170fa0f  GDS (flow)   +68.3        0         +12.5     0          0        34,290     ``007-leaf-ordered-chains``
008   2026-12-20 eb6ac7f  GDS          +73.6        0         +12.2     0          0        34,290     ``008-closing-signoff``
009   2026-12-20 ecdf519  ECO GDS      +18.4        0         +12.5     n/a        0        n/a        ``009-reserve-eco``
010   2026-12-21 588f302  GDS, both    +73.6 /      0         +12.2     0          0        34,290     ``010-release``
                           revisions    +30.8
011   2026-12-21 ec4af73  ECO GDS, 1.1 +21.2 /      0         +12.2     n/a        0        n/a        ``011-credit-eco``
                           and 2.1      +20.1
012   2026-12-21 37b5b20  make signoff +21.2 /      0         +12.2     n/a        0        n/a        ``012-release-1.1``
                           1.1 and 2.1  +20.1
013   2026-12-21 ca4dc7a  GDS 1.2, ECO +13.6 /      0         +10.9     0          0        34,080     ``013-repair-layouts``
                           GDS 2.2      +10.6
014   2026-12-22 e356d73  make signoff +13.6 /      0         +10.9     0          0        34,080     ``014-release-1.2``
                           1.2 and 2.2  +10.6
015   2026-12-22 1509e3d  GDS 1.3, ECO +25.7 /      0         +12.3     0          0        n/a        ``015-turn-queue-layouts``
                           GDS 2.3      +20.2
016   2026-12-22 ad0662d  make signoff +35.4 /      0         +12.2     0          0        33,862     ``016-release-1.3``
                           1.3 and 2.3  +13.3
===== ========== ======== ============ ============ ========= ========= ========== ======== ========== ========================
