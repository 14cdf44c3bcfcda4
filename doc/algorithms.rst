Processing and number formats
=============================

This chapter defines every computation of the engine to the bit. The
reference model in ``model/`` follows it line by line, and the RTL must
give the same words. All arithmetic is on integers. ``>>`` is an
arithmetic shift (floor division by a power of two), ``sat16`` limits a
value to the signed 16-bit range, and ``round`` is round half away from
zero unless stated otherwise.

Patch and pixel layout
----------------------

A patch is 32 range pixels by 64 azimuth lines. Pixel ``(x, y)`` has
range index ``x`` (0 to 31) and azimuth line ``y`` (0 to 63). Each pixel
is a complex sample of signed 16-bit I and Q.

An image beat carries two pixels of one line:

=============  =====================
bits           content
=============  =====================
``[15:0]``     I of pixel ``2k``
``[31:16]``    Q of pixel ``2k``
``[47:32]``    I of pixel ``2k+1``
``[63:48]``    Q of pixel ``2k+1``
=============  =====================

Beat ``b`` of a patch (0 to 1,023) holds line ``y = b / 16`` and the
pixel pair ``k = b % 16``. The beat number is also the buffer word
address. Words 0 to 511 (lines 0 to 31) are in bank 0 and words 512 to
1,023 (lines 32 to 63) in bank 1.

Correlation
-----------

The correlator uses the upper byte of each component,
``a = (I[15:8], Q[15:8])`` as signed 8-bit values, for A and for B.

Four tiles of 16 by 16 A pixels have their origins ``(x0, y0)`` at
(2, 8), (14, 8), (2, 40) and (14, 40), numbered 0 to 3 in that order.
For each tile and each lag ``dx, dy`` in -2 to 2::

    C(dx, dy) = sum over x0 <= x < x0+16, y0 <= y < y0+16 of
                A8(x, y) * conj(B8(x + dx, y + dy))

    re = ai*bi + aq*bq
    im = aq*bi - ai*bq

Each sum is exact in 25 signed bits. The squared magnitude of a lag is
taken from the sums shifted right by 9::

    cr = C.re >> 9        (signed, 16 bits)
    ci = C.im >> 9
    m(dx, dy) = cr*cr + ci*ci     (unsigned, 32 bits)

Peak and fit
~~~~~~~~~~~~

The peak ``(px, py)`` is the first maximum of ``m`` when the lags are
scanned with ``dy`` from -2 to 2 in the outer loop and ``dx`` from -2 to
2 in the inner loop. A later lag replaces the peak only if its value is
strictly greater.

Each tile reports:

* ``zero`` when ``m(px, py)`` is 0;
* ``edge`` when ``|px| = 2`` or ``|py| = 2``;
* its offset in 1/16 pixel, ``ox = 16*px + fx`` and ``oy = 16*py + fy``.

The fraction ``fx`` is 0 when the fit is disabled (``FIT`` register) or
when ``|px| = 2``. Otherwise, with ``mm = m(px-1, py)``,
``m0 = m(px, py)`` and ``mp = m(px+1, py)``::

    den = 2*m0 - mm - mp          (at least 1, because m0 > mm and m0 >= mp)
    num = mp - mm
    fx  = sign(num) * floor((16*|num| + den) / (2*den))

so ``fx`` lies in -8 to 8. ``fy`` is formed the same way from
``m(px, py-1)``, ``m0`` and ``m(px, py+1)``, and is 0 when ``|py| = 2``.

Patch offset
~~~~~~~~~~~~

A tile is used when its ``zero`` flag is clear. With ``n`` used tiles,
the patch offset is their mean::

    sx = sum of ox over used tiles
    OX = sign(sx) * floor((2*|sx| + n) / (2*n))

and ``OY`` likewise. When no tile is used, ``OX = OY = 0`` and the
``fallback`` flag is set. A tile whose peak lies on the edge of the
window keeps its integer lag in the mean, because a true offset of two
pixels or more always peaks there. ``OX`` and ``OY`` lie in -32 to 32.

Resampling
----------

B is interpolated at ``(x + OX/16, y + OY/16)`` with a separable
four-tap cubic convolution kernel (a = -0.5). Split each offset into an
integer and a fraction::

    ix = OX >> 4          fx = OX & 15
    iy = OY >> 4          fy = OY & 15

The taps of pixel ``x`` are ``x + ix - 1`` to ``x + ix + 2``, clamped
to 0 to 31. The coefficients ``H[f][0..3]`` (Q7, each row sums to 128)
are:

====  ====  ====  ====  ====
f     H0    H1    H2    H3
====  ====  ====  ====  ====
0     0     128   0     0
1     -4    127   5     0
2     -6    123   12    -1
3     -8    118   20    -2
4     -9    111   29    -3
5     -9    102   39    -4
6     -9    93    50    -6
7     -9    83    61    -7
8     -8    72    72    -8
9     -7    61    83    -9
10    -6    50    93    -9
11    -4    39    102   -9
12    -3    29    111   -9
13    -2    20    118   -8
14    -1    12    123   -6
15    0     5     127   -4
====  ====  ====  ====  ====

Range filtering comes first, on full 16-bit I and Q, line by line::

    Bh(x, line) = sat16((sum k=0..3 of H[fx][k] * B(clamp(x+ix-1+k, 0, 31), line) + 64) >> 7)

then azimuth filtering::

    B'(x, y) = sat16((sum k=0..3 of H[fy][k] * Bh(x, clamp(y+iy-1+k, 0, 63)) + 64) >> 7)

I and Q are filtered separately with the same coefficients.

A pixel is *outside* in range when its taps leave the patch: for
``fx = 0`` when ``x + ix`` is outside 0 to 31, otherwise when
``x + ix - 1 < 0`` or ``x + ix + 2 > 31``. The same rule applies in
azimuth with ``iy``, ``fy`` and the range 0 to 63. A pixel outside in
either axis is masked.

Interferogram
-------------

A cell is 2 by 2 pixels. Cell ``(row, col)`` covers lines ``2*row`` and
``2*row+1`` and range pixels ``2*col`` and ``2*col+1``. It has the
index ``cell = row*16 + col`` (row 0 to 31, col 0 to 15). The cell is
masked when any of its four pixels is masked.

For each pixel with ``A = (ai, aq)`` and ``B' = (bi, bq)``::

    sr = ai*bi + aq*bq          si = aq*bi - ai*bq
    pa = ai*ai + aq*aq          pb = bi*bi + bq*bq

The cell sums ``Sr``, ``Si`` (signed, 35 bits), ``Pa`` and ``Pb``
(unsigned, 34 bits) are exact.

Phase
~~~~~

The sums are scaled by the smallest shift ``s`` in 0 to 13 for which
both ``Sr >> s`` and ``Si >> s`` lie in -2^22 to 2^22 - 1::

    x = Sr >> s,  y = Si >> s,  z = 0
    if x < 0:  x = -x,  y = -y,  z = 32768

The vectoring CORDIC then runs 14 iterations, ``i`` from 0 to 13, each
using the values of the previous one::

    if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + T[i]
    else:       x, y, z = x - (y >> i), y + (x >> i), z - T[i]

with ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(65536 * atan(2^-i) / (2*pi))``). The phase in units of 2 pi /
4096 is ``theta = ((z + 8) >> 4) & 4095``. The magnitude is the final
``M = x``, which includes the CORDIC gain of about 1.6468.

The wrapped phase written to the map is
``w = (theta - PHASE_OFFSET) & 4095``.

Coherence
~~~~~~~~~

The coherence estimate is ``2 |S| / (Pa + Pb)`` on an 8-bit scale::

    N = (M * 1244) >> 10             (1244/1024 is 2 divided by the gain)
    D = (Pa + Pb) >> s
    coh = 0                          if D = 0
        = 255                        if N >= D
        = floor(256 * N / D)         otherwise

Unwrapping
----------

The phase map holds one 16-bit word per cell:

===========  ==================================
bits         content
===========  ==================================
``[15:4]``   wrapped phase ``w`` (2 pi = 4,096)
``[3]``      mask
``[2]``      residue
``[1]``      cut
``[0]``      reserved, written as 0
===========  ==================================

The wrapped difference from phase ``a`` to phase ``b`` is::

    wd(a, b) = ((b - a + 2048) & 4095) - 2048        (-2048 to 2047)

Residues
~~~~~~~~

The loop with top-left cell ``(r, c)``, ``r`` 0 to 30 and ``c`` 0 to 14,
runs through ``(r, c)``, ``(r, c+1)``, ``(r+1, c+1)`` and ``(r+1, c)``
and back. Its sum of wrapped differences is 0, 4,096, -4,096 or
-8,192. The loop is a residue when the sum is not 0 and none of its
four cells is masked. The residue flag is set on cell ``(r, c)`` and
the cell is added to the residue list, in raster order of ``(r, c)``.

Branch cuts
~~~~~~~~~~~

Residues are joined in list order: the first with the second, the third
with the fourth, and so on, regardless of charge. A pair ``(r1, c1)``,
``(r2, c2)`` is joined by an L-shaped path: along row ``r1`` from
``c1`` to ``c2``, then along column ``c2`` from ``r1`` to ``r2``. Every
cell of the path, both ends included, gets the cut flag, in that order.
The path has ``|c2 - c1| + |r2 - r1| + 1`` cells.

An odd last residue ``(r, c)`` is joined to the nearest edge of the map
by a straight path. The distances are ``c`` (left), ``15 - c``
(right), ``r`` (top) and ``31 - r`` (bottom), and on a tie the first in
that order wins. The path runs from the residue to the edge cell, both
included.

The number of cut cells written is limited by ``CUT_CAP`` (values
above 1,024 count as 1,024). Before each cell is written, the count is
compared with the limit. When it has reached the limit and cells remain,
the cut phase ends at once and the ``capped`` flag is set. A cell that
two paths cross is counted twice.

Flood fill and sweep
~~~~~~~~~~~~~~~~~~~~

Every cell carries a visited flag, cleared at the start of the patch.
The sweep looks at the cells in index order. For each cell ``s``:

* a visited cell is passed over;
* an unvisited cell that is masked or cut is visited and reported with
  ``k = 0``;
* any other unvisited cell is a seed. It is visited, reported with
  ``k = 0``, and a flood fill starts from it.

The fill keeps a first-in first-out queue of ``(cell, k)``. The seed is
the first cell processed. For each processed cell ``c`` with phase
``wc`` and cycle count ``kc``, the neighbors right (``col+1``), down
(``row+1``), left (``col-1``) and up (``row-1``) are examined in that
order. A neighbor ``n`` inside the map that is not visited, not masked
and not cut is visited and queued with::

    kn = kc + ((wc + wd(wc, wn) - wn) >> 12)

``kc + 1``, ``kc`` or ``kc - 1``. The next cell processed is the head
of the queue, and the fill ends when the queue is empty after the last
neighbor of a cell. ``k`` is kept in 7 signed bits and wraps.

Every cell is reported exactly once, when it is processed (seed or
queued cell) or when the sweep visits it (masked or cut cell). Its
unwrapped phase is ``u = w + 4096 * k``, a signed 20-bit value. Cells
appear in the record in the order in which they are reported.

Result record
-------------

Each patch gives a record of 648 words of 32 bits, in this order.

**Coherence words** (128). Word ``j`` holds the coherence of cells
``4j`` to ``4j+3``, cell ``4j`` in bits ``[7:0]`` and cell ``4j+3`` in
bits ``[31:24]``.

**Phase words** (512), in report order:

===========  ===========================================
bits         content
===========  ===========================================
``[31:23]``  cell index
``[22]``     mask
``[21]``     residue
``[20]``     cut
``[19:0]``   unwrapped phase ``u``, signed, 2 pi = 4,096
===========  ===========================================

**Trailer** (8 words):

====  =================================================================
word  content
====  =================================================================
0     sequence number, counted from 0 after a core reset
1     ``OY`` in ``[31:16]``, ``OX`` in ``[15:0]`` (signed, 1/16 pixel)
2     tile flags: ``edge`` in ``[3:0]``, ``zero`` in ``[7:4]``, tile
      used in ``[11:8]`` (tile ``t`` in bit ``t`` of each field),
      ``fallback`` in ``[12]``
3     sum of the 512 coherence values, ``[16:0]`` (the mean is bits
      ``[16:9]``)
4     masked cells in ``[25:16]``, residues in ``[9:0]``
5     cut cells written in ``[10:0]``, ``capped`` in ``[16]``
6     fill regions (seeds) in ``[25:16]``, unwrapper cycles ``T_U``
      (*Engine plan*, Unwrapper cycles) in ``[12:0]``, without the cycles
      in which stage U stops for the result FIFO
7     integer peak of tile ``t`` in bits ``[6t+5:6t]``: ``py`` in the
      upper three bits and ``px`` in the lower three, both signed
====  =================================================================

Unused bits are 0.
