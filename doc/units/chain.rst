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

The virtual pilots continue the pilot sequence by the four-tap linear
prediction of the specification, section Band edge: the lag sums R_1 = R to
R_4, their scaling by s = max(0, bitlength(A) - 14) to a and rho_1 to rho_4,
the loaded power b and the Levinson-Durbin recursion in integers. a has at
most 14 bits, and each part of rho_l fits 16 bits, because \|R_l\| <= A.
Each part N of N_m gives the matching part of the reflection coefficient as

    k_m = sign(N) sat16(floor((floor(\|N\| 2^15 / E_(m-1)) + 1) / 2))

Where E_(m-1) is not positive, k_m is zero. The updates then leave the other
coefficients as they are, every later error equals E_(m-1) and every later
reflection coefficient is zero, so the recursion stops with the coefficients
from a_m on at zero. The coefficients have 14 fraction bits and 18 bits a
part. The virtual pilots are formed outward from each edge, each from the
four values next to it on the inner side, virtual pilots already formed
among them, and near full scale a virtual pilot can saturate.

Of the unit test's blocks measured from FD1, only the block whose pilots
are all zero has an error that is not positive. Its a is zero, the recursion
stops at its first step, and its coefficients and virtual pilots are zero.
No block measured from FD1 saturates a reflection coefficient or an update,
or stops at a later step, and the unit test reaches these branches with a
and lag sums that the testbench sets (section Verification).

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
or the wide pass. The measure pass reads the pilots five times on FD1 port A
and the nulls on port B, which the transform engine leaves free until
``fd1_free``, and forms A, the lag sums and Z on the head's four multipliers
and on the squarer. The solve phase runs the recursion of the section
Continuation on the same multipliers with a serial divider and forms the
virtual pilots. The estimate never overlaps the stream of the previous block,
because the sequencer starts it only after ``done``, so the multipliers serve
both. The estimate's operands wait in the head's taken-item register and its
products in the head's product registers, and both load in every cycle of
the estimate whatever ``advance`` does. The next block's stream therefore
starts with stale contents in them, which only empty positions carry, and
the first item reloads them on its way to the output register.

Cycles are counted from the cycle in which ``start`` is high (cycle 0). A
request is listed in the cycle in which it is on the bundle, and a product in
the cycle in which the multipliers form it. A sum whose last product is
formed in cycle c is in the accumulators from cycle c + 2. The cycles given
below are those of the RTL on commit ffe76eb, read from the unit testbench,
which also checks the length of every pass (section Verification).

.. list-table:: Estimate passes
   :header-rows: 1

   * - pass
     - cycles
     - first cycle
   * - measure pass
     - 657
     - 1
   * - solve phase
     - 238
     - 658
   * - linear pass
     - 523
     - 896
   * - wide pass
     - 2,180
     - 896

Control word
~~~~~~~~~~~~

The measure pass, the solve phase and the linear pass are driven by an
18-bit control word. It is decoded from the next value of the pass's count
and registered, so that the operand selection, the accumulators and the
field written back see register outputs and no decode of the count. The
count that reaches the tables of the measure pass and the solve phase is held
at zero in the other passes, so that those tables stay still while the
linear pass counts. The wide pass decodes its frame and beat directly.

.. list-table:: Fields of the control word
   :header-rows: 1

   * - bits
     - measure pass
     - solve phase
     - linear pass
   * - [0]
     - capture the port A read data
     - capture the port A read data
     - capture the port A read data
   * - [4:1]
     - operand b
     - operand b
     - zero
   * - [5]
     - halve the sum field
     - halve the sum field
     - zero
   * - [6]
     - shift the pilot values
     - operand a, [8:6]
     - load the pilot values
   * - [7]
     - load the sum field from the accumulators
     -
     - interpolate and take Hprev
   * - [8]
     - register A, its shift, ``block_exp`` and 8 Z < A
     -
     - take v64 in place of pilot 64 (k = 253 to 255)
   * - [9]
     - copy a to its own field
     - conjugate form of the product
     - phase r, [10:9]
   * - [10]
     - slot shift of the read buffer
     - write-back, [14:10]
     -
   * - [11]
     - load the port B read data
     -
     - zero
   * - [14:12]
     - zero
     -
     - zero
   * - [17:15]
     - zero
     - divider step
     - zero

Operand b selects one of the pilot value just read, the two pilot values
before it, the four lag fields, the reflection coefficient, a, a >> 6, -2^14
and 2^14, or zero. Operand a is the pilot value just read in the measure
pass and, in the solve phase, -2^14 or one of the four coefficients. Every
source is gated by its select, so that the choice stays still outside the
passes that use it.

Measure pass
~~~~~~~~~~~~

Port A reads the 128 pilots five times, one a cycle. The first sweep sums
the pilot powers into A and the second the lag-one products Hp_n
conj(Hp_(n-1)) into R, which gives the switch terms. The third, fourth and
fifth sweeps sum the products of lags 2, 3 and 4. The pass keeps the two
pilot values read before the latest, and each lag product takes one of them
as its b operand. The lag-one and lag-two sweeps read the pilots in order,
so that pilots n - 1 and n - 2 are read one and two requests before pilot
n. The lag-three sweep reads them in steps of 3 and the lag-four sweep in
steps of 2, the even pilots and then the odd ones, so that pilots n - 3 and
n - 4 are read one and two requests before pilot n. Each strided sweep opens with the
pilots that its first products pair with (125 for lag three, 124 and 126 and
then 125 and 127 for lag four). The lag-one sweep pairs pilot 0 with pilot
127 of the sweep before, and the lag-two sweep pairs pilots 0 and 1, which
it reads again at its end, with its own pilots 126 and 127.

The accumulators add in every cycle, so a product that must not count is
formed with a zero b operand. These are the products of the opening reads
and those of pilots 0 to 2 of the lag-two sweep, which would land while the
switch terms are formed. The product of pilot 3 lands in the cycle before
the lag-two sum starts, and the sweep reads pilots 0 to 3 again at its end.

Meanwhile port B reads the 32 nulls, one every second cycle, and the squarer
forms Z from one part a cycle.

.. list-table:: Measure pass
   :header-rows: 1

   * - cycle
     - event
   * - 2j + 2 (j = 0 to 31)
     - FD1 port B request of null j (address 16j + 2)
   * - 6 to 69
     - squarer, the parts of each null in turn
   * - j + 2 (j = 0 to 255)
     - FD1 port A request of pilot j mod 128 (A, then lag one)
   * - j + 258 (j = 0 to 131)
     - FD1 port A request of pilot j mod 128 (lag two)
   * - 390, then j + 391 (j = 0 to 127)
     - FD1 port A request of pilot 125, then of pilot 3j mod 128 (lag three)
   * - 519, 520, then j + 521 (j = 0 to 63)
     - FD1 port A requests of pilots 124 and 126, then of pilot 2j (lag four)
   * - 585, 586, then j + 587 (j = 0 to 63)
     - FD1 port A requests of pilots 125 and 127, then of pilot 2j + 1
   * - i + 7 (i = 0 to 127)
     - products of \|Hp_i\|^2
   * - n + 135 (n = 0 to 127)
     - products of Hp_n conj(Hp_(n-1)), pilot -1 being pilot 127
   * - 136
     - A kept for the switch and loaded into the sum field, s, ``block_exp``
       and 8 Z < A registered
   * - 142 to 141 + s
     - A halved
   * - 167
     - a copied to its own field
   * - 264
     - R loaded into the sum field, 5 R in the accumulators
   * - 265, 266
     - switch terms formed from R and A
   * - 267
     - the other two comparisons registered
   * - n + 263 (n = 4 to 127), n + 391 (n = 0 to 3)
     - products of Hp_n conj(Hp_(n-2))
   * - 270 to 269 + s
     - R halved
   * - 295
     - slot shift, R to the lag-three field
   * - 396
     - lag two loaded into the sum field
   * - 398 to 397 + s
     - lag two halved
   * - j + 396 (j = 0 to 127)
     - products of Hp_n conj(Hp_(n-3)), n = 3j mod 128
   * - 423
     - slot shift, R to the lag-two field and lag two to the lag-three field
   * - 525
     - lag three loaded into the sum field
   * - 526 to 525 + s
     - lag three halved
   * - j + 526, j + 592 (j = 0 to 63)
     - products of Hp_n conj(Hp_(n-4)), n = 2j and n = 2j + 1
   * - 551
     - slot shift, lags one to three into their own fields
   * - 657
     - lag four loaded into the sum field, last cycle

A and every lag sum are loaded into the sum field of the read buffer when
their sweep ends and halved there one bit a cycle, s times, while the next
sweep runs. s is at most 25. The scaled A is copied to its own field. Each
scaled lag sum keeps the low 16 bits of each part, which lie in the
lag-four field, and the slot shift of the read buffer, which moves the wide
pass's window by one slot, carries it down to the lag-three, lag-two and
lag-one fields. Lag four is halved in the first cycles of the solve phase
and stays in its field.

For the switch each half of the accumulators first adds four times itself,
giving 5 R. The next cycle doubles it, subtracts 8 A from the real part and
adds A to the imaginary one, and a last cycle subtracts A once more, which
leaves 10 Re(R) - 9 A and 10 Im(R) + A. The block takes the wide channel if
the first is negative, the second positive and 8 Z < A. These values need 44
bits. 8 Z < A is one comparison.

Solve phase
~~~~~~~~~~~

The solve phase takes 238 cycles, and its cycle t is cycle 658 + t. Each
step m of the recursion forms -E_(m-1) and -N_m as sums of products. -E is
kept in the read buffer with a flag for E > 0, and -N stays in the
accumulators, which hold their value while operand b is zero.

A restoring divider forms each part of k_m in 18 cycles. It takes the part
of -N from the accumulators and then makes one quotient bit a cycle, from
bit 16 down, comparing the remainder with 2E and keeping the remainder or
the difference, doubled. A negative -N is loaded as its complement, and the
1 that makes it \|N\| waits in a carry bit until a trial takes it. The
seventeen bits give floor(\|N\| 2^15 / E), and in the next cycle the part of
k_m is formed from them and the sign of N and written into a4's field, or
zero where the flag shows E <= 0. Bit 16 of the quotient stands for every
larger value and saturates. The real part of k_m is written in the cycle in
which the divider takes the imaginary part of -N.

k1 to k3 are copied into the fields of a1 to a3 by a product with 2^14, and
k4 stays in a4's field. The updates take the real and the imaginary part of
each coefficient in separate sums, the real part as Re(a_(m-i) conj(k_m)) -
2^14 Re(a_i), which is negated on narrowing, and the imaginary part as
Im(a_(m-i) conj(k_m)) + 2^14 Im(a_i). Because each sum holds 2^14 times the
coefficient besides the product, a tie in its rounding is decided by the
parity of the coefficient, so that the result equals the coefficient less
the product rounded half to even. It is then saturated to 18 bits. The order of the sums
reads every coefficient before it is written.

The forward run forms v64 to v67 from pilots 60 to 63 and the backward run
u63, u62 and u61 from pilots 67 down to 64. The backward run forms a_m
conj(h) and negates the imaginary part on narrowing, which gives conj(a_m)
h. Each virtual pilot is a sum of four products. The pilots are read again
on port A, each five cycles before the product that takes it, and a virtual
pilot already formed is taken from the lag field that holds it. v64 is
written to the lag-one field and to ``pilot_edge``, v65 and v66 to the
lag-two and lag-three fields and to the head's product item, v67 to the
product item alone, and u63, u62 and u61 to the lag-three, lag-two and
lag-one fields, which are the low 32 bits of the wide pass's window slots 2,
1 and 0. No item passes the product item while the estimate runs.

.. list-table:: Solve phase
   :header-rows: 1

   * - cycle t
     - event
   * - 0 to s - 1
     - lag four halved
   * - 1, 2
     - products of -2^14 a and -2^14 (a >> 6), -E_0
   * - 3
     - product of -2^14 rho_1, -N_1
   * - 4, 48, 98, 154
     - -E_0 to -E_3 registered with their flags
   * - 5 to 41, 50 to 86, 101 to 137, 158 to 194
     - divider, k1 to k4, the real part registered in cycle 23, 68, 119 or
       176 and the imaginary part in 41, 86, 137 or 194
   * - 43, 88, 139
     - products of k1, k2 and k3 by 2^14, a1, a2 and a3 registered in cycle
       45, 90 and 141
   * - 44 to 46, 93 to 96, 148 to 152
     - products of -E_1, -E_2 and -E_3
   * - 47, 48, 97 to 99, 153 to 156
     - products of -N_2, -N_3 and -N_4
   * - 89 to 92
     - updates by k2, a1 re and im registered in cycles 92 and 94
   * - 140 to 147
     - updates by k3, a1 re, a2 re, a2 im and a1 im registered in cycles 143,
       145, 147 and 149
   * - 196 to 207
     - updates by k4, a2 re, a2 im, a1 re, a3 re, a3 im and a1 im registered
       in cycles 199, 201, 203, 205, 207 and 209
   * - 203 to 206, 207 to 209, 211, 212, 215
     - FD1 port A requests of pilots 60 to 63, 61 to 63, 62 and 63, and 63
   * - 219 to 222, 223 to 225, 227, 228
     - FD1 port A requests of pilots 67 to 64, 66 to 64, and 65 and 64
   * - 4m + 208 to 4m + 211 (m = 0 to 3)
     - products of the forward run, v_(64+m) registered in cycle 4m + 213
   * - 4m + 224 to 4m + 227 (m = 0 to 2)
     - products of the backward run, u_(63-m) registered in cycle 4m + 229
   * - 237
     - last cycle

Linear pass
~~~~~~~~~~~

The linear pass is release 1.2's estimation pass, 523 cycles long, with its
cycle numbers moved by 895 and v64 from ``pilot_edge`` in place of Hp_64 for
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
   * - 4j + 897 (j = 0 to 128)
     - FD1 port A request of pilot j mod 128
   * - 4j + 901
     - Hp_j formed from the registered read data
   * - k + 903 (k = 0 to 511)
     - channel bank read request of Hprev[k]
   * - k + 906
     - H[k] interpolated from Hp_i and Hp_(i+1), or for k = 253 to 255 from
       Hp_63 and v64
   * - k + 907
     - G[k] formed from H[k] and the registered Hprev[k]
   * - k + 908
     - channel bank write request of {H[k], G[k]}
   * - 1,420
     - first stream read request

Wide pass
~~~~~~~~~

The wide pass runs over the groups in frequency order, so that position n
(0 to 127) is group g = n xor 64, from pilot 64 at -4 kHz to pilot 63. It
keeps a window of the eight turned taps of positions n - 3 to n + 4 and
takes a frame of 16 beats for each position. Frame f turns the tap of
position f - 3 and shifts it into the window, so frame f works on position
n = f - 8. Beat b of frame f is cycle 896 + 16f + b. The pass runs from beat
0 of frame 0 to beat 3 of frame 136, 2,180 cycles, and the first stream read
request follows in cycle 3,077. Frames 0 to 7 fill the window, and their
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
the start of every sum. Whether a half subtracts its second product is
registered a cycle ahead, from the count in the measure pass, from the
conjugate-form bit of the control word in the solve phase and from the beat
in the wide pass. The pilot values come straight from the registered read data, and the solve
phase's operands from the read buffer and from constants.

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
   * - lag-l product (l = 1 to 4)
     - Hp_n
     - Hp_(n-l)
     - ar br + ai bi
     - ai br - ar bi
   * - -E_(m-1)
     - -2^14, -2^14, a_i (i = 1 to m - 1)
     - a, a >> 6, rho_i
     - ar br + ai bi
     - not used
   * - -N_m
     - -2^14, a_i (i = 1 to m - 1)
     - rho_m, rho_(m-i)
     - ar br - ai bi
     - ai br + ar bi
   * - copy of k_m
     - k_m
     - 2^14
     - ar br - ai bi
     - ai br + ar bi
   * - update of a_i, real part
     - a_(m-i), a_i
     - k_m, -2^14
     - ar br + ai bi
     - not used
   * - update of a_i, imaginary part
     - a_(m-i), a_i
     - k_m, 2^14
     - not used
     - ai br - ar bi
   * - forward run, v_n
     - a_m (m = 1 to 4)
     - h_(n-m)
     - ar br - ai bi
     - ai br + ar bi
   * - backward run, u_n
     - a_m (m = 1 to 4)
     - h_(n+m)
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
3k mod 32. The constants -2^14, 2^14, a and a >> 6 are real, so the form of
their products does not matter. A turned pilot is the pair rounded by 2^15 to
17 bits, which is exact for an even one, a channel value the pair rounded by
2^17 and saturated to 16 bits, a virtual pilot or a copied k the pair
rounded by 2^14 and saturated to 16 bits, and an updated coefficient part
the sum rounded by 2^14 and saturated to 18 bits. Every rounding stage adds
its rounding bit to the bits it keeps only and saturates on the bits above
them.

Estimate state
~~~~~~~~~~~~~~

The head's read buffer is empty while the estimate runs, because the stream
of the previous block has ended and the next one has not begun. Its five
entries, read as one 480-bit word with entry 0 in the lowest bits, hold the
estimate's working state and take it only while no stream read lands. The
accumulators take [44:0] (re) and [89:45] (im) in every pass. A complex
field of 32 bits holds the real part above the imaginary part, and a
coefficient of 36 bits holds two 18-bit parts in the same order.

.. list-table:: Estimate state in the read buffer, measure pass and solve phase
   :header-rows: 1

   * - bits
     - measure pass
     - solve phase
   * - [121:90]
     - lag-one field, R after the slot shift in cycle 551
     - rho_1, then v64 and at the end u61
   * - [155:124]
     - lag-two field, lag two after the slot shift in cycle 551
     - rho_2, then v65 and at the end u62
   * - [160:129]
     - port B read data, up to cycle 69
     -
   * - [189:158]
     - lag-three field, lag three after the slot shift in cycle 551
     - rho_3, then v66 and at the end u63
   * - [223:192]
     - lag-four field, the low 16 bits of each part of the sum field
     - rho_4, halved in cycles 0 to s - 1
   * - [249:226] and [223:208], [273:250] and [207:192]
     - sum field, re and im, 40 bits each
     - upper bits of the sum field while lag four is halved
   * - [261:226], [297:262]
     -
     - a3 and a2
   * - [298], [332:299]
     -
     - divider's carry, -E (34 bits)
   * - [336:298]
     - A, for the switch terms, up to the slot shift in cycle 295
     -
   * - [368:333]
     -
     - divider's remainder (36 bits)
   * - [393:362], [425:394]
     - pilot values read two and one requests before the latest
     -
   * - [404:369]
     -
     - k_m, and a4 after the last step
   * - [440:405]
     -
     - a1
   * - [447], [448], [465:449]
     -
     - E > 0, N <= 0, quotient bits
   * - [479:466]
     - a, from cycle 167
     - a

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

.. list-table:: Registers of the estimate outside the head's pipeline
   :header-rows: 1

   * - register
     - bits
     - content
   * - ``control``
     - 18
     - control word (section Control word)
   * - ``shift``
     - 5
     - s, registered with A in cycle 136
   * - ``conjugate_form``
     - 1
     - the product now formed is in the conjugate form
   * - ``acc_clear``, ``acc_negative``, ``lag_negative``
     - 3
     - start of a sum and the signs of the second products of the two halves
   * - ``switch_scale``, ``switch_double``, ``switch_power``, ``switch_last``
     - 4
     - steps of the switch terms
   * - ``fd1_q``, ``sign_a``
     - 34
     - FD1 port A read data and the signs of its pilot
   * - ``null_step``, ``null_real``, ``square_valid``, ``square``, ``nulls``
     - 74
     - squarer input control, square and Z
   * - ``wide_flags``
     - 3
     - the three conditions of the wide channel
   * - ``block_exp``
     - 4
     - block exponent
   * - ``h_q``, ``old_q``
     - 64
     - H[k] and Hprev[k] of the linear and wide passes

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

The stages take their clock from the top's gate ``u_cg_cancel``, whose
enable is high when ``chain_clock_en``, ``advance`` and the OR of the stages'
``busy`` outputs are all high. A stage's ``busy`` is high while its input
item or any item of its delay line is valid. While the chain clock runs and
``advance`` is high, the gate is therefore closed only when no stage holds or
receives a valid item, and the positions it then holds are empty, with
window entries of zero as they would have after shifting. The specification,
section Clock gating of register groups, shows that every valid item sees
the values it would see on the chain clock. The stages' registers keep their
``advance`` enables, because test mode and scan shift open the gate.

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
     - 1,420
   * - ``start`` to the first stream read request, wide channel
     - 3,077
   * - stream read request to the head's output register
     - 7
   * - items per block
     - 512 + 6S
   * - each canceller stage
     - 11
   * - last stage to the port register
     - 3
   * - ``start`` to ``done``, ``soft_ready_i`` high, linear channel
     - 1,939 + 6S
   * - ``start`` to ``done``, ``soft_ready_i`` high, wide channel
     - 3,596 + 6S
   * - ``start`` to the symbol with ``soft_last_o`` in the port register,
       linear channel
     - 1,941 + 14S
   * - ``start`` to the symbol with ``soft_last_o`` in the port register,
       wide channel
     - 3,598 + 14S

The figures are those of the unit testbench on commit ffe76eb with
``soft_ready_i`` held high, at S = 1, 3 and 4.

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
     - canceller clock from ``u_cg_cancel``, core reset and the chain's
       advance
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
     - the input item or an item of the delay line is valid, for the enable
       of ``u_cg_cancel``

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
outputs, as ``u_cg_cancel`` is in the top. The model
(``estimate_switched``) writes the 32 blocks of the table, and the vector
generator stops if a block misses its case. Blocks 26 to 31 start their solve
phase from a and lag sums that the testbench forces into the read buffer,
with s held at zero, and the model continues their pilots with the same
inputs, because no FD1 content reaches the branches they test.

.. list-table:: Blocks of the unit test
   :header-rows: 1

   * - blocks
     - content
     - wide
   * - 0 to 6
     - a packet on a multipath channel whose taps change by about their own
       size per block, so that the stages change decisions
     - 4
   * - 7
     - the largest soft value at k = 511, where it saturates
     -
   * - 8, 9
     - single blocks at -66 and -12 dBFS, which give exponents 0 and 15
     -
   * - 10 to 16
     - the doppler case's echo packet (seed 53), as release 2.0's receiver
       model hands it to the chain with one stage
     - all
   * - 17, 18
     - a packet on a two-path channel with a timing offset of 0.45 samples,
       with the echo at 12.3 and at 90.3 samples, where the continuation
       changes groups 60 to 66
     - 18
   * - 19
     - pilots that all round to zero, so that the recursion stops at its
       first step
     -
   * - 20, 21
     - channels that clip next to the edge, so that v64 saturates, and
       virtual pilots on both sides
     - 21
   * - 22 to 25
     - channels of one to four paths whose continuation rounds a tie, in the
       update of an odd coefficient's real part and of its imaginary part, in
       the forward run and in the imaginary part of the backward run
     - 22, 24
   * - 26 to 31
     - set solve inputs that stop the recursion at steps 2, 3 and 4, saturate
       a reflection coefficient both ways and at a rounded magnitude of
       exactly 2^15, and saturate an update both ways
     - 26, 29, 30

Each configuration runs with ``soft_ready_i`` held high, with it random
(55% high, with occasional stalls of 20 to 80 cycles), and with it held low
for 700 cycles after every ``done``, which stalls the head with its read
buffer full.

The testbench compares every symbol, exponent and ``soft_last_o`` with the
model in order, the saturation count of every block at its ``block_end``,
the number of ``fd1_free`` and ``block_end`` pulses, the stability of a
waiting symbol, and the empty positions before each block. After each solve
phase it compares a1 to a4 (18 bits a part), v64 to v67 and u63 to u61 with
the model, and after each estimate H and G of all 512 subcarriers in the
channel bank models, the block exponent and the channel taken. It also
requires a measure pass of 657 cycles, a solve phase of 238, a linear pass
of 523 or a wide pass of 2,180 cycles, and the first stream read in the
cycle after the estimate.

Copies of ``drx_pilot.sv`` with one change each, run by hand in the unit
test's first configuration (S = 1, ``soft_ready_i`` high) on commit ffe76eb,
fail with the errors of the table.

.. list-table:: Changes to the continuation and the errors of the first run
   :header-rows: 1

   * - change
     - errors
   * - quotient truncated, (q + 1) / 2 replaced by q / 2
     - 286
   * - ties of the updates rounded to even, without the coefficient's parity
     - 5
   * - no stop, k_m taken whatever the sign of the error
     - 115
   * - updates not saturated to 18 bits
     - 63
   * - k_m saturated only for quotients of 2^16 and more, so that a rounded
       magnitude of 2^15 wraps
     - 16

A floating-point check with the exact weights runs ten two-block trials on a
channel that changes by about 0.7 of its size per block, and requires the
first stage to lower the number of wrong decisions and the fourth to lower it
by at least a fifth.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
     - source
   * - unit test, 9 runs (S = 1, 3, 4 and three ``soft_ready_i`` patterns)
     - pass, 11,264 symbols each, 583 saturations, 15 of 32 blocks wide
     - ``make unit-chain``, commit ffe76eb
   * - float check, wrong decisions of 3,520 data symbols
     - head 106, stages 1 to 4: 81, 76, 73, 73
     - ``make unit-chain``, commit ffe76eb
   * - ``drx_pilot`` synthesized alone on the core clock's rules
     - 18,572 cells (1,446 registers), 233,958 um2, the 7.8125 ns clock met
       with 0.15 ns to spare by the layout estimate (worst slack -0.39 ns
       with ideal clocks, before repair)
     - ``make synth-pilot NUM_CORES=4``, commit ffe76eb
   * - ``drx_ici`` synthesis, ideal clock and no wires
     - 19,917 cells (2,415 registers), worst slack 2.92 ns
     - commit 0bf5e96, before the ``busy`` output
   * - ``drx_out`` synthesis, ideal clock and no wires
     - 1,383 cells (185 registers), worst slack 5.91 ns
     - commit 0bf5e96, the same RTL as now

``make synth-pilot`` synthesizes the chain head with
``constraints/pilot_unit.sdc``, and release 1.2's head gave 156,738 um2 there
(specification, section Estimated cells). The ``busy`` output adds to
``drx_ici`` an OR of twelve valid bits and no register.
