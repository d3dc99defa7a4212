Pilot estimator and cancellation chain
======================================

The chain turns the 512 subcarriers of a block in FD1 into 352 soft QPSK
symbols. The pilot estimator ``drx_pilot`` first measures the pilots and
nulls of the block and chooses between a linear and a wide channel. It then
estimates the channel H[k] and its slope G[k] for every subcarrier and writes
both into the channel banks. Its chain head then reads FD1 and the channel
banks once more and sends the block as a stream of items. ``ICI_STAGES``
canceller stages (``drx_ici``) each run one iteration of interference
cancellation on the stream, and the output stage ``drx_out`` scales the last stage's soft values
to 10 bits and hands them to the decoder over valid and ready.

Every register of the streaming part (the head's output pipeline, the stages
and the output stage's scaling pipeline) shifts only in cycles in which
``advance`` is high. ``advance`` is a register in ``drx_out`` and is the only
form of back-pressure in the chain. The estimate and the head's memory reads
do not depend on it.

All arithmetic is on integers and is reproduced exactly by the reference
model ``model/drx/chain.py``. Complex values are written (re, im). The stream
format, the FD1 and channel bank words, the memory latency and the block
exponent rule are those of the specification, sections Memory requests and
Chain stream.

Channel estimate
----------------

Pilot i sits at subcarrier 4i and carries p_i = (pr, pi), each part +1 or -1.
With Y the FD1 word at address 4i, the pilot's channel is

    Hp_i = (sat16(rhe((yr pr + yi pi) / 2)), sat16(rhe((yi pr - yr pi) / 2)))

where rhe rounds half to even and sat16 saturates to a signed 16-bit value.
The sums are 18-bit values, and only sums of 65,535 and 65,536 round to
32,768 and saturate.

Each block takes one of two channels, the linear one or the wide one, chosen
from three measures of the block:

    A = sum of hr^2 + hi^2,  R = sum of Hp_(i+1) conj(Hp_i),  Z = sum of yr^2 + yi^2

where (hr, hi) runs over the 128 pilot values Hp_i, i + 1 is taken mod 128
and (yr, yi) runs over the FD1 words of the 32 nulls. All three are exact. The block takes the wide
channel when 10 Re(R) < 9 A, 10 Im(R) > -A and 8 Z < A all hold, and the
linear channel otherwise. The comparisons are made on 45-bit values, which
hold 10 R and 9 A without loss.

Neither channel takes pilots across the phase step between +4 and -4 kHz
(specification, section Band edge). Both take the pilots in frequency order,
pilot 64 first and pilot 63 last, and continue the sequence past either end
with virtual pilots, v64 to v67 after pilot 63 and u63 to u61 before pilot
64 (section Continuation).

Linear channel
~~~~~~~~~~~~~~

Subcarrier k = 4i + r (r = 0 to 3) takes the linear interpolation between
pilots i and i + 1:

    H[k] = rhe(((4 - r) Hp_i + r Hp_(i+1)) / 4)

for each part, where Hp_64 is replaced by v64 for i = 63 and pilot 128 is
pilot 0. The weighted sum is an 18-bit value and the result lies between the
two pilot values, so it needs no saturation. For r = 0 the result is Hp_i.

Wide channel
~~~~~~~~~~~~

The wide channel interpolates the turned pilots T_i = Hp_i exp(+j 2 pi 3i / 8)
with the 8-tap weights of the specification and turns the result back.
Pilots keep H[4i] = Hp_i. A quarter turn only exchanges and negates the
parts, so T_i is exact for even i and 17 bits a part. For odd i the quarter
turns leave (re', im'), and the eighth turn is

    T_i = (narrow17(rhe((re' - im') 23,170 / 2^15)), narrow17(rhe((re' + im') 23,170 / 2^15)))

Subcarrier 4i + r with r = 1 to 3 takes eight taps, j = i - 3 to i + 4. Tap
j, X_j, is T_(j mod 128) except where it lies past a band edge: for i <= 63
a tap j >= 64 is v_j, and for i >= 64 a tap j <= 63 is u_j, each turned by
its own index j as the pilot would be. Taps t and 7 - t form pair p = t (0
to 3), the taps i - 3 + p and i + 4 - p, of which one is odd and one even.
The head adds and subtracts the two taps of a pair, S_p = X_(i-3+p) +
X_(i+4-p) and D_p = X_(i-3+p) - X_(i+4-p), 18 bits a part, so that

    2 W1 = sum of (a_p S_p + b_p D_p),  2 W3 = sum of (a_p S_p - b_p D_p),  2 W2 = sum of 2 c_p S_p

where W1, W2 and W3 are the weighted sums of phases 1, 2 and 3 before
narrowing. The sums are exact, and each part of W_r is narrow20(rhe(2 W_r /
2^13)), which equals the specification's rounding of W_r by 2^12.

.. list-table:: Pair weights (14 fraction bits)
   :header-rows: 1

   * - pair p
     - a_p, w1[p] + w1[7 - p]
     - b_p, w1[p] - w1[7 - p]
     - c_p, w2[p]
   * - 0
     - -781
     - -7
     - -548
   * - 1
     - 1,885
     - 117
     - 1,314
   * - 2
     - -4,335
     - -633
     - -2,968
   * - 3
     - 19,398
     - 9,600
     - 10,244

The turn back is H[k] = (narrow16(rhe((Wr cos + Wi sin) / 2^17)),
narrow16(rhe((Wi cos - Wr sin) / 2^17))) with (cos, sin) of 2 pi m / 32
rounded to nearest in 15 fraction bits and m = 3k mod 32. Because k is not
a multiple of 4, m is never a multiple of 8, and every constant of the turn
back fits a signed 16-bit word.

Continuation
~~~~~~~~~~~~

The virtual pilots and their prediction coefficients are those of the
specification, section Band edge. With its a, r, q and b, the numerators are
N1 = b r - conj(r) q and N2 = b q - r^2, det = b^2 - rr^2 - ri^2, and each
part N of N1 or N2 gives the matching part of c1 or c2 as

    c = sign(N) sat16(floor((floor(\|N\| 2^15 / det) + 1) / 2))

r and q are 15-bit values, because \|R\| and \|Q\| are at most A, det is
below 2^29 and \|N\| below 2^30. det is zero or negative only when every
pilot is zero, and then every virtual pilot is zero whatever the
coefficients. The loaded system is positive definite, so \|c1\| < 2 and
\|c2\| <= 1, no part of a coefficient exceeds 32,764, and the saturation
never acts. The sums of a virtual pilot are exact in 33 bits, and near full
scale a virtual pilot can saturate.

Slope and exponent
~~~~~~~~~~~~~~~~~~

The slope is the change of the channel since the previous block,
G[k] = sat16(H[k] - Hprev[k]) for each part, where Hprev is the H that the
channel banks hold from the previous block, whichever channel either block
took. For the first block of a packet (``first`` high with ``start``) G is
zero and the banks' old content is not used.

The mean pilot power is P = floor(A / 128), an unsigned value of at most
2^38. With L the bit length of P, the block exponent is

    exp = min(15, max(0, L - 12)) = min(15, max(0, bitlength(A) - 19))

and is held on ``block_exp`` until the next block's estimate replaces it.

Estimate
--------

The estimate of a block is a measure pass, a solve phase and then the linear
or the wide pass. The measure pass reads the pilots on FD1 port A and the
nulls on port B, which the transform engine leaves free until ``fd1_free``,
and forms A, Q, R and Z on the head's four multipliers and on the squarer.
The solve phase computes the coefficients and the virtual pilots. The estimate never
overlaps the stream of the previous block, because the sequencer starts it
only after ``done``, so the multipliers serve both. The estimate's operands
wait in the head's taken-item register and its products in the head's
product registers, and both load in every cycle of the estimate whatever
``advance`` does. The next block's stream therefore starts with stale
contents in them, which only empty positions carry, and the first item
reloads them on its way to the output register. Cycles are counted from the
cycle in which ``start`` is high (cycle 0). A request is listed in the cycle
in which it is on the bundle.

.. note::

   ``drx_pilot`` computes the four-tap continuation of the specification,
   section Band edge, and the tables of the measure pass and the solve phase
   below are those of the two-tap one. Its measure pass takes 657 cycles:
   the pilot powers, lag one and the switch terms, then lags two to four.
   Lag three reads the pilots in steps of 3 and lag four in steps of 2, so
   that their second operands are the pilots read one and two cycles
   before. Each lag sum is shifted right in the sweep after it, as A is. The
   solve phase takes 238 cycles. Each step of the recursion forms -E and -N
   on the shared multipliers, divides on a restoring divider in 18 cycles a
   part, and updates the real and the imaginary parts of the coefficients in
   separate sums. The forward and the backward runs follow, and the linear
   or wide pass starts in cycle 896. A control word, registered from the
   next count, selects the operands, the accumulators' signs and the field
   written back.

Measure pass
~~~~~~~~~~~~

Port A reads the 128 pilots three times, one a cycle. The first sweep sums
the pilot powers into A, the second the lag-two products Hp_n conj(Hp_(n-2))
into Q and the third the lag-one products Hp_n conj(Hp_(n-1)) into R. A lag
sweep takes each pilot with the ones read before it, so its first products
pair pilot 0 with pilots 126 and 127 of the sweep before, and no pilot is
read a fourth time. Meanwhile port B reads the 32 nulls, one every second
cycle, and the squarer forms Z from one part a cycle. Q moves into the read
buffer as the third sweep starts, and R is copied there as the switch terms
10 Re(R) - 9 A and 10 Im(R) + A are built in the accumulators by shifts and
additions. 8 Z < A is one comparison.

.. list-table:: Measure pass
   :header-rows: 1

   * - cycle
     - event
   * - j + 2 (j = 0 to 383)
     - FD1 port A request of pilot j mod 128
   * - 2j + 2 (j = 0 to 31)
     - FD1 port B request of null j (address 16j + 2)
   * - 6 to 69
     - squarer, the parts of each null in turn
   * - i + 7 (i = 0 to 127)
     - products of \|Hp_i\|^2
   * - n + 135 (n = 0 to 127)
     - products of Hp_n conj(Hp_(n-2)), pilot -2 being pilot 126
   * - 136
     - ``block_exp`` and 8 Z < A registered
   * - n + 263 (n = 0 to 127)
     - products of Hp_n conj(Hp_(n-1)), pilot -1 being pilot 127
   * - 264
     - Q moved into the read buffer
   * - 392
     - R copied into the read buffer
   * - 392 to 394
     - switch terms formed from R and A
   * - 395
     - the other two comparisons registered
   * - 396
     - last cycle, the solve phase starts in cycle 397

Solve phase
~~~~~~~~~~~

The solve phase takes 137 cycles, and its cycle s is cycle 397 + s. It first
halves A, R and Q together in every cycle in which A is 2^14 or more, which
leaves a, r and q after at most 25 cycles. det and the numerators are then
formed on the multipliers. det is kept in the read buffer, and the
numerators stay in the accumulators, which hold their value while the
multipliers are given zero operands.

A restoring divider forms each quotient part in 19 cycles. It takes \|N\| and
the sign of N from the accumulators and then makes one quotient bit a cycle
from bit 17 down, comparing the remainder with 4 det and doubling the
remainder or the difference. A quotient of 2^17 or more sets bit 17, which
saturates. c1 and c2 take the fields of the two pilot values in the read
buffer, where the lag sweeps find their b operands.

Each step of the continuation takes four cycles, two multiplications and
two cycles in which the products reach the accumulators. The value before
is multiplied by c2 and the last value by c1. Both are read from slot 0 of
the window, which takes the last value in the cycle in which the value
before is read. The runs start from pilots read again on port A. v64 goes into the register
``pilot_edge``, v65 to v67 into the head's product item, which no item
passes while the estimate runs, and u63 to u61 into slots 2 to 0 of the wide
pass's window.

.. list-table:: Solve phase
   :header-rows: 1

   * - cycle s
     - event
   * - 0 to 24
     - A, R and Q halved while A >= 2^14
   * - 26, 27
     - products of -\|r\|^2 and b^2, det registered in cycle 29
   * - 28, 29
     - products of b r and -conj(r) q, N1 in the accumulators from cycle 31
   * - 31, 50, 69, 88
     - the divider takes the real part of N1, the imaginary part of N1, the
       real part of N2 and the imaginary part of N2
   * - 49, 50
     - products of b q and -r^2, N2 in the accumulators from cycle 52
   * - 50, 69, 88, 107
     - c1 re, c1 im, c2 re and c2 im registered
   * - 103, 104, 119, 120
     - FD1 port A requests of pilots 62, 63, 65 and 64
   * - 4m + 109, 4m + 110 (m = 0 to 3)
     - products of the forward run, v_(64+m) registered in cycle 4m + 112
   * - 4m + 125, 4m + 126 (m = 0 to 2)
     - products of the backward run, u_(63-m) registered in cycle 4m + 128
   * - 136
     - last cycle, the linear or wide pass starts in cycle 534

Linear pass
~~~~~~~~~~~

The linear pass is release 1.2's estimation pass, 523 cycles long, with its
cycle numbers moved by 533 and v64 from ``pilot_edge`` in place of Hp_64 for
k = 253 to 255. FD1 port A is read for pilot j (0 to 128) at address 4j mod
512. Channel bank k mod 2 is read at address k / 2 and written
with {H[k], G[k]} five cycles later. Because the two requests for one
subcarrier are five cycles apart, a bank is read in the cycles of one parity
and written in the cycles of the other, so each single-port bank carries one
request a cycle at most.

.. list-table:: Linear pass
   :header-rows: 1

   * - cycle
     - event
   * - 4j + 535 (j = 0 to 128)
     - FD1 port A request of pilot j mod 128
   * - 4j + 539
     - Hp_j formed from the registered read data
   * - k + 541 (k = 0 to 511)
     - channel bank read request of Hprev[k]
   * - k + 544
     - H[k] interpolated from Hp_i and Hp_(i+1), or for k = 253 to 255 from
       Hp_63 and v64
   * - k + 545
     - G[k] formed from H[k] and the registered Hprev[k]
   * - k + 546
     - channel bank write request of {H[k], G[k]}
   * - 1,058
     - first stream read request

Wide pass
~~~~~~~~~

The wide pass runs over the groups in frequency order, so that position n
(0 to 127) is group g = n xor 64, from pilot 64 at -4 kHz to pilot 63. It
keeps a window of the eight turned taps of positions n - 3 to n + 4 and
takes a frame of 16 beats for each position. Frame f turns the tap of
position f - 3 and shifts it into the window, so frame f works on position
n = f - 8. Beat b of frame f is cycle 534 + 16f + b. The pass runs from beat
0 of frame 0 to beat 3 of frame 136, 2,180 cycles, and the first stream read
request follows in cycle 2,715. Frames 0 to 7 fill the window, and their
sums are discarded.

Positions -3 to -1 and 128 to 131 lie past the band's edges. Frames 0 to 2
turn u61 to u63, which the solve phase leaves in the window's slots 0 to 2
and which reach slot 0 in turn as the window shifts. Frames 131 to 134 turn
v64 from ``pilot_edge`` and v65 to v67 from the head's product item. These
frames still read a pilot, whose value is not used.

Every beat uses the four multipliers once. W1 and W3 share their taps, because
phase 3 is phase 1 reversed, so one beat with the real parts of the pair's
two taps as a and (w1[p], w1[7 - p]) as b adds the pair to the real parts of
both, and a second beat does the same for the imaginary parts. W2 is
symmetric and takes the pair sum S_p, 18 bits a part, with w2[p]. Each part of W_r is narrow20(rhe(W_r / 2^12)).

.. list-table:: Frame of position n, group g = n xor 64
   :header-rows: 1

   * - beat
     - multipliers
     - FD1 port A request
     - channel bank requests
   * - 0
     - W1 and W3, real parts, pair 0
     -
     -
   * - 1 to 3
     - W1 and W3, real parts, pairs 1 to 3
     -
     - write 4h + 1 (bank 1), 4h + 2 (bank 0), 4h + 3 (bank 1) of the group
       h = (n - 1) xor 64 before
   * - 4
     - W1 and W3, imaginary parts, pair 0
     -
     - write 4h (bank 0)
   * - 5 to 7
     - W1 and W3, imaginary parts, pairs 1 to 3
     - pilot (n + 5) xor 64 in beat 7
     -
   * - 8 to 11
     - W2, pairs 0 to 3
     -
     -
   * - 12
     - turn of position n + 5
     -
     - read 4g + 1 (bank 1)
   * - 13
     - turn back of 4g + 1
     - pilot g
     - read 4g + 2 (bank 0)
   * - 14
     - turn back of 4g + 2
     -
     - read 4g + 3 (bank 1)
   * - 15
     - turn back of 4g + 3
     -
     - read 4g (bank 0)

A subcarrier's Hprev is read five cycles before its write, as in the linear
pass, and each bank carries at most one request in any beat. The writes of
group g fall in beats 0 to 3 of the next frame. The pilot value written at
4g is Hp_g, read again in beat 13 and held until its write. Channel bank
reads run in frames 8 to 135 and writes in frames 9 to 136.

Products and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~

The multipliers take a 20-bit and a 16-bit signed complex operand (ar, ai)
and (br, bi), registered in the cycle before, and form ar br, ai bi, ai br and
ar bi. The upper four bits of a have registers of their own, which hold the
sign of y while the head streams. One accumulator pair of 45 bits adds two
products a cycle to each of its halves, as the table gives, and clears at
the start of every sum. The pilot values come straight from the
registered read data, and the solve phase's operands from the read buffer.

.. list-table:: Products
   :header-rows: 1

   * - step
     - a
     - b
     - re
     - im
   * - pilot power
     - Hp_i
     - Hp_i
     - ar br + ai bi
     - not used
   * - lag-two product
     - Hp_n
     - Hp_(n-2)
     - ar br + ai bi
     - ai br - ar bi
   * - lag-one product
     - Hp_n
     - Hp_(n-1)
     - ar br + ai bi
     - ai br - ar bi
   * - det, first term
     - r
     - (-rr, ri)
     - ar br - ai bi
     - not used
   * - det, second term
     - (b, 0)
     - (b, 0)
     - ar br - ai bi
     - not used
   * - N1 and N2, first term
     - r, q
     - (b, 0)
     - ar br - ai bi
     - ai br + ar bi
   * - N1, second term
     - q
     - (-rr, ri)
     - ar br - ai bi
     - ai br + ar bi
   * - N2, second term
     - r
     - (-rr, ri)
     - ar br + ai bi
     - ai br - ar bi
   * - forward run
     - value before, last value
     - c2, c1
     - ar br - ai bi
     - ai br + ar bi
   * - backward run
     - value before, last value
     - c2, c1
     - ar br + ai bi
     - ai br - ar bi
   * - W1 and W3, pair p
     - (taps p and 7 - p), real or imaginary parts
     - (w1[p], w1[7 - p])
     - ar br + ai bi, to W1
     - ai br + ar bi, to W3
   * - W2, pair p
     - S_p
     - (w2[p], 0)
     - ar br + ai bi
     - ai br + ar bi
   * - turn, odd pilot
     - Hp or virtual pilot
     - 23,170 (1 + j) j^q
     - ar br - ai bi
     - ai br + ar bi
   * - turn, even pilot
     - 2 Hp or twice the virtual pilot
     - 16,384 j^q
     - ar br - ai bi
     - ai br + ar bi
   * - turn back of 4g + r
     - W_r
     - (cos, -sin) of 2 pi m / 32
     - ar br - ai bi
     - ai br + ar bi

Here q is the number of quarter turns of pilot i, (3i mod 8) / 2, and m =
3k mod 32. A turned pilot is the pair rounded by 2^15 to 17 bits, which is
exact for an even one, a channel value the pair rounded by 2^17 and
saturated to 16 bits, and a virtual pilot the pair rounded by 2^14 and
saturated to 16 bits. Every rounding stage adds its rounding bit to the bits
it keeps only and saturates on the bits above them. The backward run's sums
are a conj(b), which takes conj(c1) and conj(c2).

For the switch each half first adds four times itself, giving 5 R. The next
cycle doubles it and subtracts 8 A from the real part and adds A to the
imaginary one, and a last cycle subtracts A once more, which leaves
10 Re(R) - 9 A and 10 Im(R) + A. The block takes the wide channel if the
first is negative, the second positive and 8 Z < A. These values need 44
bits. The products are zeroed while these terms
are formed, because the accumulators add in every cycle.

The head's read buffer is empty while the estimate runs, because the stream
of the previous block has ended and the next one has not begun. Its five
entries, read as one 480-bit word with entry 0 in the lowest bits, hold the
estimate's working state and take it only while no stream read lands. The
accumulators take [44:0] (re) and [89:45] (im) in every pass.

.. list-table:: Estimate state in the read buffer, measure pass and solve phase
   :header-rows: 1

   * - bits
     - measure pass
     - solve phase
   * - [128:90]
     - A
     - A, scaled to a, up to cycle 48
   * - [121:90], [155:124], [189:158]
     -
     - from cycle 107, the continuation's last value in [121:90], which ends
       as u61, and u62 and u63
   * - [160:129]
     - port B read data
     - the divider's remainder, up to cycle 106
   * - [200:161], [240:201]
     - Q, re and im
     - Q, scaled to q in the low 15 bits
   * - [280:241], [320:281]
     - R, re and im
     - R, scaled to r in the low 15 bits
   * - [349:321], [350]
     -
     - det and det <= 0
   * - [393:362], [425:394]
     - pilot values, the one before and the latest
     - c1 and c2
   * - [443:426], [444]
     -
     - quotient bits and the sign of the numerator

.. list-table:: Estimate state of the linear and wide passes
   :header-rows: 1

   * - place
     - linear pass
     - wide pass
   * - read buffer [361:90]
     -
     - window of turned taps of positions n - 3 to n + 4, 34 bits each (re
       above im), with u61 to u63 in the low 32 bits of slots 0 to 2 at the start
   * - read buffer [441:362]
     - pilot values, the latest in [425:394] and the one before in [393:362]
     - W1 and W3, re in [401:362] and im in [441:402]
   * - read buffer [473:442]
     -
     - Hp_g until its write
   * - ``pilot_edge``
     - v64
     - v64
   * - head's product item
     -
     - v65, v66 and v67 in [95:64], [63:32] and [31:0]

Chain head
----------

The head sends 512 + 6S items, where S is ``ICI_STAGES``. Item q
(0 to 511 + 6S) carries subcarrier k = (q - 3S) mod 512. The first 3S and the
last 3S items have ``ext`` set. ``last`` is set on the item with k = 511 that
is not ``ext``. Each item needs one read of FD1 port A (address k) and one
read of channel bank k mod 2 (address k / 2), both issued in the same cycle.

The reads are issued independently of ``advance`` and land in a read buffer
of five entries (y, h and g, 96 bits each). A read is issued in a cycle when
fewer than five items are issued and not yet taken out of the buffer,
counting an item taken in the same cycle. An item is taken in an advancing
cycle when the buffer is not empty. From request to buffer entry takes four
cycles, so at most four items are in flight and five entries keep at least
one item in the buffer in every advancing cycle after the first. The stream
therefore has no gaps once it has started, whatever the pattern of
``advance``.

The head's output pipeline has three registers, all shifting on ``advance``:
the item taken from the buffer, the four products yr hr, yi hi, yi hr and
yr hi, and the output item with its decision. The decision d is, for data,
the signs of s0 = Y conj(H), that is (yr hr + yi hi, yi hr - yr hi), with
zero taken as +1; for pilots p_i; for nulls zero.

The head stays busy until its last item has left its output register, and
it ignores ``start`` while busy. The last item needs three advancing cycles to
leave, and no item enters behind it in them, so at least three empty
positions separate two blocks in the stream and no stage's window holds items
of two blocks. ``fd1_free`` pulses
in the cycle after the last FD1 read request of the block, and ``done`` in the
cycle after the last item has left the head.

Canceller stage
---------------

For a channel that changes by G per block of 768 input samples (614.4 output
samples) and linearly within the transform window, subcarrier m leaks into
subcarrier k with the weight

    C(delta) = -1 / (614.4 (1 - exp(-j 2 pi delta / 512))),   delta = k - m

which is also

    C(delta) = -1/1228.8 + j cot(pi delta / 512) / 1228.8.

A stage forms Y' = Y - sum C(k - m) G[m] d[m] over the six neighbours
m = k - 3 to k + 3, m not k. The real part of C is the same for every delta
and the imaginary part is odd in delta, so the sum equals CR w + j t with w
and t as below, which takes three constant multipliers a part in place of six
complex ones. The weights are quantized with 16 fraction bits:

.. list-table:: Interference weights (units of 2^-16)
   :header-rows: 1

   * - quantity
     - exact
     - constant
   * - real part, every delta
     - -53.333
     - CR = -53
   * - imaginary part, delta = 1
     - 8691.873
     - CI1 = 8692
   * - imaginary part, delta = 2
     - 4345.773
     - CI2 = 4346
   * - imaginary part, delta = 3
     - 2897.000
     - CI3 = 2897

For item k, with d and g the previous stage's decisions and slopes, the stage
computes:

.. list-table:: Stage arithmetic
   :header-rows: 1

   * - value
     - definition
     - bits (each part, signed)
   * - u[m]
     - g[m] d[m] = (gr dr - gi di, gr di + gi dr), zero for an empty position
     - 18
   * - v_delta
     - u[k - delta] - u[k + delta], delta = 1 to 3
     - 19
   * - w
     - sum of the six u
     - 20
   * - t
     - CI1 v_1 + CI2 v_2 + CI3 v_3
     - 32
   * - c
     - (CR wr - ti, CR wi + tr)
     - 33
   * - Y'
     - sat16(y - rhe(c / 2^16))
     - 16
   * - s
     - Y' conj(H) = (y'r hr + y'i hi, y'i hr - y'r hi), exact
     - 33

The new decision d' is, for data, the signs of s with zero taken as +1; for
pilots the incoming d (which is p_i); for nulls zero. The stage passes y, h,
g, k and the flags on unchanged, replaces d with d' and adds s.

A stage holds the last seven items in a window, the newest at position 0.
Item k is at the centre (position 3) when item k + 3 arrives. Seven more
registers follow: v and the pair sums, the weighted terms and w, t and CR w,
c, Y', the four products, and s with d'. The latency from the stage's
input to its output is eleven advancing cycles, and every field travels
through the same eleven registers.

The stages run on the canceller clock, which the top stops while no stage
holds or receives a valid item (specification, section Clock gating of
register groups). A stopped stage holds only empty positions, whose window
entries are zero as they would be after shifting.

Wrapped items
~~~~~~~~~~~~~

Stage j (1 to S) gives the circular result for every stream position whose
window lies inside the positions where stage j - 1 was circular. The head is
circular everywhere, so stage j is circular for positions 3j to 511 + 6S - 3j
and the last stage for exactly the 512 items without ``ext``. The model
therefore computes every stage circularly over k = 0 to 511, and the output
of the RTL equals it bit for bit. The symbols sent never depend on what lies
outside the block's own stream.

Output stage
------------

For data items without ``ext``, the output stage sends

    soft = sat10(rhe(s / 2^(exp + 4)))

for each part, with ``soft_exp_o`` = exp and ``soft_last_o`` on k = 511.
Other items are dropped. A symbol whose real or imaginary part saturated is
marked and causes one ``saturated`` pulse when it is taken. The scaling takes
two registers that shift on ``advance``: shift with the rounding bits, then
increment and saturation.

The symbol then enters a queue of three entries, the first of which is the
port register that drives ``soft_*_o`` directly. ``advance`` for the next
cycle is set when occupancy + push <= 2, where occupancy counts the symbols
in the queue and push is 1 when a symbol leaves the scaling pipeline in this
cycle. Because ``advance`` is a register, one more symbol can arrive in the
cycle after the rule turns it off, and the third entry takes it. The rule
does not look at ``soft_ready_i``, which therefore only reaches the port
register. With ``soft_ready_i`` held high the queue holds one symbol and
``advance`` stays high.

A symbol is taken in a cycle with ``soft_valid_o`` and ``soft_ready_i`` high.
``block_end`` and ``saturated`` are registered and pulse in the cycle after
the symbol was taken.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ``start`` to the first stream read request, linear channel
     - 1,058
   * - ``start`` to the first stream read request, wide channel
     - 2,715
   * - stream read request to the head's output register
     - 7
   * - items per block
     - 512 + 6S
   * - each canceller stage
     - 11
   * - last stage to the port register
     - 3
   * - ``start`` to ``done``, ``soft_ready_i`` high, linear channel
     - 1,577 + 6S
   * - ``start`` to ``done``, ``soft_ready_i`` high, wide channel
     - 3,234 + 6S
   * - ``start`` to the symbol with ``soft_last_o`` in the port register,
       linear channel
     - 1,579 + 14S

Ports
-----

.. list-table:: ``drx_pilot`` (parameter ``ICI_STAGES``, 1 to 4)
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - chain clock and core reset, active low
   * - ``start``, ``first``, ``final_block``
     - in
     - pulse: estimate and stream the block in FD1; ``first`` and
       ``final_block`` (the specification's ``final``, a reserved word in
       SystemVerilog) are sampled with it
   * - ``fd1_free``
     - out
     - pulse: the last FD1 read of the block has been requested
   * - ``done``
     - out
     - pulse: the last item of the block has left the head
   * - ``block_exp[3:0]``
     - out
     - block exponent, valid from cycle 137 after ``start`` until the same
       cycle of the next block
   * - ``fd1_a_men``, ``fd1_a_wen``, ``fd1_a_addr[8:0]``, ``fd1_a_wdata[31:0]``
     - out
     - FD1 port A request bundle (reads only, zero when idle)
   * - ``fd1_a_rdata[31:0]``
     - in
     - FD1 port A read data
   * - ``fd1_b_men``, ``fd1_b_wen``, ``fd1_b_addr[8:0]``, ``fd1_b_wdata[31:0]``
     - out
     - FD1 port B request bundle (reads of the estimate only, zero otherwise)
   * - ``fd1_b_rdata[31:0]``
     - in
     - FD1 port B read data
   * - ``ch0_men``, ``ch0_wen``, ``ch0_addr[7:0]``, ``ch0_wdata[63:0]``,
       and the same for ``ch1``
     - out
     - channel bank request bundles
   * - ``ch0_rdata[63:0]``, ``ch1_rdata[63:0]``
     - in
     - channel bank read data
   * - ``advance``
     - in
     - from ``drx_out``
   * - ``out_valid``, ``out_k[8:0]``, ``out_kind[1:0]``, ``out_ext``,
       ``out_last``, ``out_final``, ``out_exp[3:0]``, ``out_y[31:0]``,
       ``out_h[31:0]``, ``out_g[31:0]``, ``out_d[3:0]``
     - out
     - stream item

.. list-table:: ``drx_ici``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``advance``
     - in
     - canceller clock, core reset and the chain's advance
   * - ``in_valid`` to ``in_d[3:0]``
     - in
     - stream item, the same fields as the head's ``out_*``
   * - ``out_valid`` to ``out_d[3:0]``
     - out
     - stream item with the new decision
   * - ``out_s[65:0]``
     - out
     - soft value, real part in [65:33], imaginary part in [32:0]
   * - ``busy``
     - out
     - the input item or an item of the delay line is valid

.. list-table:: ``drx_out``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - chain clock and core reset
   * - ``in_valid``, ``in_kind[1:0]``, ``in_ext``, ``in_last``,
       ``in_exp[3:0]``, ``in_s[65:0]``
     - in
     - the last stage's item
   * - ``advance``
     - out
     - chain advance, high after reset
   * - ``soft_valid_o``, ``soft_re_o[9:0]``, ``soft_im_o[9:0]``,
       ``soft_exp_o[3:0]``, ``soft_last_o``
     - out
     - soft symbol, from the port register
   * - ``soft_ready_i``
     - in
     - the decoder takes the symbol
   * - ``saturated``
     - out
     - pulse: a taken symbol had a saturated part
   * - ``block_end``
     - out
     - pulse: the symbol with ``soft_last_o`` was taken

The estimate reads FD1 on both ports and the stream on port A only. The top
ORs the port B bundle with the transform engine's, which uses port B only
after ``fd1_free``. The chain clock must run while the port
register holds a symbol, because the handshake is made there.

Verification
------------

The unit test ``make unit-chain`` runs the pilot estimator, the stages and the
output stage against bank models with the three-cycle latency of the
specification, for ``ICI_STAGES`` of 1, 3 and 4. The stages take their
clock through a latch gate enabled by ``advance`` and their ``busy``
outputs, as in the top. The model
(``estimate_switched``) writes 22 blocks: a seven-block packet on a
multipath channel whose taps change by about their own size per block, so
that the stages change decisions; a block whose largest soft value is at
k = 511 and saturates; single blocks at -66 and -12 dBFS, which give
exponents 0 and 15; the seven blocks of the doppler case's echo packet
(seed 53), as release 2.0's receiver model hands them to the chain with one
stage; and five blocks for the band's edges. These are a two-block packet on
a two-path channel with a timing offset of 0.45 samples, whose echo at 12.3
samples takes the linear channel and at 90.3 samples the wide one, where
both continuations change groups 60 to 66; a block whose pilots all round to
zero, so that det is zero; and two channels that clip next to the edge, a
linear one whose v64 saturates and a wide one that saturates virtual pilots
on both sides. The vector generator stops if a block misses its case. The
echo packet, block 4 of the first packet and the two wide edge blocks take
the wide channel, the other twelve blocks the linear one. No block can make
a coefficient saturate (section Continuation). Each configuration runs with
``soft_ready_i`` held high, with it random (55% high, with occasional stalls
of 20 to 80 cycles), and with it held low for 700 cycles after every
``done``, which stalls the head with its read buffer full. The bench compares
every symbol, exponent and ``soft_last_o`` with the model in order, the
saturation count of every block at its ``block_end``, the number of
``fd1_free`` and ``block_end`` pulses, the stability of a waiting symbol, and
the empty positions before each block. After each estimate it compares H
and G of all 512 subcarriers in the channel bank models, the block exponent
and the channel taken with the model, and after each solve phase c1, c2,
v64 to v67 and u63 to u61. It also requires a measure pass of 396 cycles, a
solve phase of 137, a linear pass of 523 or a wide pass of 2,180 cycles, and
the first stream read in the cycle after the estimate. A divider that
truncates its quotient instead of rounding it fails this test with 109
errors in its first run.

A floating-point check with the exact weights runs ten two-block trials on a
channel that changes by about 0.7 of its size per block, and requires the
first stage to lower the number of wrong decisions and the fourth to lower it
by at least a fifth.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - bench, 9 runs (S = 1, 3, 4 and three ``soft_ready_i`` patterns)
     - pass, 7,744 symbols each, 557 saturations, 10 of 22 blocks wide
   * - float check, wrong decisions of 3,520 data symbols
     - head 106, stages 1 to 4: 81, 76, 73, 73
   * - ``drx_pilot`` synthesis, slow corner, 7.8125 ns
     - 22,241 cells (1,415 registers), worst slack 2.38 ns
   * - ``drx_pilot`` synthesized alone (``make synth-pilot``)
     - 17,823 cells (1,422 registers), 225,930 um2, release 1.2's 156,738 um2
   * - ``drx_ici`` synthesis
     - 19,917 cells (2,415 registers), worst slack 2.92 ns
   * - ``drx_out`` synthesis
     - 1,383 cells (185 registers), worst slack 5.91 ns

The figures of ``make synth-pilot`` come from the project's synthesis with
the core clock's rules (``constraints/pilot_unit.sdc``), which meets the clock
by its layout estimate, and the other synthesis figures are for an ideal
clock and no wires. The estimate of release 2.0 keeps its state in the read
buffer and its operands and products in the head's registers, so the head
has fewer registers than release 1.2's, and it widens the four shared
multipliers to 20 x 16 bits. The continuation adds no register and about
18,000 um2, mostly in the divider, the scaling and the choice of operands. The multipliers are the largest part of the
head, about 10,600 um2 each, because they are built for speed to meet the
clock.
