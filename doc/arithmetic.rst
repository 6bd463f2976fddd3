Arithmetic
==========

This chapter defines every value that a record carries, bit for bit. The reference model in model/
follows it, and the testbench compares the design's records with the model's. W and H are the block's
width and height in samples, i is the row and j the column of a sample in the block, and all samples are
unsigned 10-bit values. `>>` is an arithmetic shift right, and `clamp(v, lo, hi)` limits v to that range.

Blending
--------

For each candidate the top forms one prediction sample `pred` from prediction 0 (`p0`), prediction 1
(`p1`) and the intra prediction (`intra`) at the same position.

===================== ===================================================================================
type                  pred
===================== ===================================================================================
average               `(p0 + p1 + 1) >> 1`
distance weighted     `(w0 * p0 + (16 - w0) * p1 + 8) >> 4`, w0 from the table below
wedge                 `(m * p0 + (64 - m) * p1 + 32) >> 6`, m the wedge mask
difference weighted   `(m * p0 + (64 - m) * p1 + 32) >> 6`, m = min(38 + (abs(p0 - p1) >> 6), 64),
                      replaced by 64 - m when the flag is set
inter-intra smooth    `(m * intra + (64 - m) * p0 + 32) >> 6`, m from the inter-intra mode
inter-intra wedge     `(m * intra + (64 - m) * p0 + 32) >> 6`, m the wedge mask with sign 0
===================== ===================================================================================

Distance weights follow the AV1 specification's distance weights process (section 7.11.3.15): index 0 to
3 gives w0 = 9, 11, 12, 13 with the flag clear, and w0 = 7, 5, 4, 3 with it set.

The inter-intra smooth mask is that of the AV1 specification's intra mode variant mask process (section
7.11.3.13), with s = 128 / max(W, H) and the 1-D weight table `Ii_Weights_1d`:

======== =============================
mode     m
======== =============================
DC       32
V        `Ii_Weights_1d[i * s]`
H        `Ii_Weights_1d[j * s]`
SMOOTH   `Ii_Weights_1d[min(i, j) * s]`
======== =============================

The wedge mask is that of the AV1 specification's wedge mask process (section 7.11.3.11) for the block
size W x H, the wedge index and the sign: the master masks built from the oblique and vertical master
rows, the wedge codebook of the block's shape, the flip sign derived per wedge, and the sign inverting the
mask. All nine sizes from 8x8 to 32x32 have wedges.

Transform
---------

The residual is `r = src - pred`, an 11-bit signed value. Each 4x4 tile of the block (tiles in raster
order) is transformed on its own. The 1-D transform of four values x0 to x3 is

====== =========================================================
output value
====== =========================================================
y0     `(5793 * (x0 + x3) + 5793 * (x1 + x2) + 4096) >> 13`
y1     `(3135 * (x1 - x2) + 7568 * (x0 - x3) + 4096) >> 13`
y2     `(5793 * (x0 + x3) - 5793 * (x1 + x2) + 4096) >> 13`
y3     `(3135 * (x0 - x3) - 7568 * (x1 - x2) + 4096) >> 13`
====== =========================================================

which is the AV1 forward DCT4 with a cosine precision of 13 bits. Each column of the tile is transformed
first, with inputs `r << 2`, giving T[u][j]. Each row u of T is then transformed, giving the coefficient
C[u][v] at position p = 4u + v. Coefficients fit 18 bits signed.

Scan order is AV1's default 4x4 scan. Scan index s = 0 to 15 holds position

`0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15`

Quantization and distortion
---------------------------

Position 0 uses the DC values and every other position the AC values of the block's qindex:
`q = Dc_Qlookup[1][qindex]` or `Ac_Qlookup[1][qindex]` (AV1 specification, section 7.12.2, 10-bit
tables), `quant = floor(65536 / q)`, and `round = (3 * q) >> 3`. For a coefficient c:

============ =====================================================================
value        definition
============ =====================================================================
level L      `((abs(c) + round) * quant) >> 16`
dequantized  `L * q`
error        `abs(c) - L * q`
============ =====================================================================

The largest coefficient magnitude is 32741, at positions 0, 2, 8 and 10 of a tile whose residuals are all
1023 in magnitude. With the smallest q of 4 (qindex 0, DC and AC) it gives the largest level, 8185, so every
legal level fits 13 bits. The lane still carries levels in 18 bits, the width of the product of the 18-bit
biased magnitude and the 16-bit `quant` after the shift by 16, which is what the header fields allow. Bits
13 to 17 of a level are never set by a legal candidate, so no test can show a fault in them.

The candidate's distortion is the sum of error squared over every coefficient of the block, shifted right
by 8 and saturated at 2^26 - 1. Saturation is reached only at high qindex by a large block whose
coefficients mostly fall just below a quantizer step (the largest error of one coefficient is 8089). qctx, sent in the header, is 0 for qindex up to 20, 1 up to 60, 2 up to
120 and 3 above (AV1's quantizer context).

Rate
----

Costs are in 1/512 bit. The rate of a candidate is the sum of its tiles' costs, saturated at 2^22 - 1.
Within a tile, L(p) is the level at position p, and positions outside the tile have level 0. The end of
block eob is one more than the largest scan index with a nonzero level, and 0 for a tile of zero levels.

A tile with eob = 0 costs `SKIP[1]`. Any other tile costs `SKIP[0] + EOB[eob - 1]` plus, for every scan
index s below eob, the coefficient cost of position p = scan[s]:

1. Base cost. The cost word is read at address `qctx * 64 + ctx`, and the cost is its 16-bit field
   `min(L, 3)` (field k is bits `[16k+15:16k]`). For s = eob - 1, ctx = 42 + e, with e = 0 for s = 0,
   1 for s up to 2, 2 for s up to 4 and 3 above. For other s, ctx = 0 at p = 0 and otherwise
   `min((mag + 1) >> 1, 4) + offset[p]`, where mag is the sum of min(L, 3) over the positions right,
   below, below and right, two right and two below of p, and offset is
   `0, 1, 6, 6, 1, 6, 6, 21, 6, 6, 21, 21, 6, 21, 21, 21` by position.
2. Base range, for L of 3 or more. The context is c = 4k + min((n + 1) >> 1, 3), where k is 0 at p = 0,
   1 for row and column both below 2, and 2 otherwise, and n is the sum of min(L, 15) over the positions
   right, below, and below and right. With b = min(L, 15) - 3 and f = min(b / 3, 4) (integer division),
   the cost is `f * RANGE[c,3]`, plus `RANGE[c, b - 3f]` when f is below 4.
3. Golomb, for L of 15 or more: `(2 * floor(log2(L - 14)) + 1) * 512`.
4. Sign, for L of 1 or more: `DCSIGN[c < 0]` at p = 0, and 512 elsewhere.

Every position's neighbours in these rules come later in scan order, so the lane prices a tile in reverse
scan order as its levels are produced.

RD cost
-------

The top computes J = lambda x rate + distortion x 2^16 from the record fields, as defined under East
output records in the interface chapter.
