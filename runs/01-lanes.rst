LANES from the first synthesis
==============================

The partition was synthesized with the flow's settings at LANES = 3, 4 and 5
(``make lanes``, which writes ``build/lanes/counts.txt``). Buffers that ABC
inserts are removed later in the flow, so they are left out of the count.

============ ======== ========= ======== ===========================
LANES        cells    buffers   counted  counted area (um2)
============ ======== ========= ======== ===========================
3            104,286  53,550    50,736   not recorded
4            116,730  59,868    56,862   about 780,000 (0.33 mm2 flops)
5            130,941  67,100    63,841   not recorded
============ ======== ========= ======== ===========================

These counts are from RTL commit 1c6c701 without Booth recoding. With Booth
recoding in synthesis the same RTL gave 45,002, 52,119 and 58,261.

Every choice lies far above the planned 16,500 cells, so LANES = 3 comes
nearest, as the plan's rule asks, and it is the default from commit 944553e
on. The plan's estimate left out most of the arithmetic. Each 16 x 24
multiplier maps to about 1,800 cells with Booth recoding, and a partition at
LANES = 3 has seven of them (three lanes and four direct-unit
multiply-accumulators), about 12,600 cells before the adders and registers
around them. The flops add about 6,100.

Sign-off's size check allows 1.5 times the locked 33,000, so 49,500 cells.
LANES = 4 and 5 exceed it at this point, and LANES = 3 was 2.5% over it without
Booth recoding. The restructuring of commit 944553e brought LANES = 3 to 41,221
cells (LANES = 4: 47,663, LANES = 5: 53,589).
