Durazno-HSE specification
=========================

Durazno-HSE is the harmonic-summing pulse search engine of the survey
processor. It takes the spectrum of one dedispersed trial from the FFT
engine, normalises it block by block, stores it as 4,096 powers in
unsigned 8.8, and sums 32 harmonics of every top index. Sums that reach a
per-stage threshold leave as candidate records. The block is hardened
flat in ASAP7 at 1.2 GHz with ten SRAM macros. Its ports and registers
are given in the interface document.

Function
--------

A segment is 2,048 bins of one frame. All arithmetic below is on
integers and is exact unless a rounding is named.

Powers
~~~~~~

Bin k carries I(k) and Q(k). Its power and its half-bin power are

.. code-block:: text

   P(k) = min(I(k)^2 + Q(k)^2, 2^32 - 1)
   D(k) = (I(k) - I(k+1))^2 + (Q(k) - Q(k+1))^2
   H(k) = min(floor(40425 * D(k) / 65536), 2^32 - 1)

for k = 0 to 2,047, with I(2048) = Q(2048) = 0. The constant
40425 / 65536 is pi^2/16 in unsigned 0.16, truncated. The 4,096 powers of
a segment interleave the two: power index 2k is P(k) and 2k + 1 is H(k).

Normalisation
~~~~~~~~~~~~~

Block b holds bins 32b to 32b + 31 (b = 0 to 63). Its median M(b) is the
lower median of the 32 bin powers P(32b) to P(32b + 31), the 16th
smallest counting repeats. Half-bin powers do not enter the median.

The reciprocal of a block is

.. code-block:: text

   LN2 = floor(ln(2) * 2^64) = 0xB17217F7D1CF79AB
   Q   = floor(LN2 / M(b))                     for M(b) >= 1
   R   = Q with all but its 24 most significant bits cleared
   R   = 0                                     for M(b) = 0

Q has at least 32 significant bits for every 32-bit median, so R is a
24-bit mantissa times a power of two from 2^8 to 2^40.

Each power x of block b (both P and H of its bins) is scaled to unsigned
8.8 as

.. code-block:: text

   s = min(rne(x * R / 2^56), 65535)

where rne rounds to the nearest integer with ties to even. x * R / 2^64
is x times ln 2 over the median, and 2^8 more gives the 8.8 format.

Harmonic sums
~~~~~~~~~~~~~

For top index m (0 to 4,095), harmonic h (1 to 32) sits at power index

.. code-block:: text

   p(m, h) = floor((m * h + 16) / 32)

which is m * h / 32 rounded half up. The stage sums are

.. list-table::
   :header-rows: 1

   * - stage code
     - stage
     - harmonics summed
   * - 0
     - 2
     - 16, 32
   * - 1
     - 4
     - 8, 16, 24, 32
   * - 2
     - 8
     - multiples of 4
   * - 3
     - 16
     - multiples of 2
   * - 4
     - 32
     - 1 to 32

A stage sum is the exact sum of the scaled powers s(p(m, h)) over its
harmonics, at most 32 x 65,535 = 2,097,120, so it fits 21 bits. Stage n of
index m is a hit when its sum is at least the segment's committed
threshold of stage n. Every hit gives a record, so one index can give up
to five records.

Records of a segment
~~~~~~~~~~~~~~~~~~~~

Group g is the four top indices 4g to 4g + 3. Records leave in order of
group, then stage code, then index. After the last group the
end-of-segment record carries the number of hit records of the segment.
