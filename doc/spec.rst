Functional specification
========================

Gayal-USBL listens to an acoustic beacon through four hydrophones on the
vehicle and turns each received ping into a position fix. The ADC samples the
four channels at 125 kS/s around a 31.25 kHz carrier. The front end brings
each channel to complex baseband at 31.25 kS/s, the correlator matches it
against four beacon codes at eight Doppler offsets, the detector finds each
ping's arrival instant, the bearing unit measures its direction, and the
sequencer combines arrival time, direction and the host's attitude stream in
a Kalman filter. Ports, packets and registers are in the interface note. This
note gives every computation exactly enough to build the reference model
(``model/``) and to check the RTL against it bit for bit, except the
sequencer, whose floating-point results are compared within a tolerance.

The baseband sample period is 4,480 core cycles; every schedule below follows
from it.

Front end
---------

Samples arrive as frames of four 16-bit signed values, one per channel, every
1,120 cycles. Frame ``m`` counts from 0 after the chip or datapath reset.

Mixing
  The mixer multiplies sample ``x(m)`` of each channel by the sequence 1, -j,
  -1, +j, chosen by ``m mod 4``:

  =========  ===========  ===========
  m mod 4    in-phase     quadrature
  =========  ===========  ===========
  0          x            0
  1          0            -x
  2          -x           0
  3          0            x
  =========  ===========  ===========

  Negation saturates: -(-32768) gives 32767.

Decimation
  Each of the eight real streams (I and Q of four channels) passes a 16-tap
  low-pass FIR and is decimated by 4. Output ``n`` is formed after frame
  ``m = 4n + 3``::

      acc   = sum over k = 0..15 of h[k] * s(m - k)        (s(j) = 0 for j < 0)
      y(n)  = saturate16((acc + 16384) >>> 15)

  with the taps, in Q15 (sum 32768):

  ``-104, -103, 14, 543, 1685, 3325, 4985, 6039, 6039, 4985, 3325, 1685, 543,
  14, -103, -104``

  ``>>>`` is an arithmetic shift (floor). The four complex outputs of sample
  ``n`` are written into the correlator histories as channels 0 to 3, within
  400 cycles after the last bit of frame ``4n + 3`` was sampled.

Sample time
  Baseband sample ``n`` is stamped with the ADC convert stamp of frame
  ``4n + 3``. The FIR's group delay (7.5 frames) and the ADC conversion are a
  fixed latency that register ``LATENCY`` removes.

Correlator
----------

``LANES`` Doppler lanes (planned 8, accepted 6 to 8; the value chosen is in
the plan) correlate every channel against every code. The history of channel
``h`` holds its last 256 complex samples ``x_h``; sample ``n`` is stored at
address ``n mod 256``, counting from the clear. Replica word ``t`` of code
``c`` gives lane ``l`` the complex tap ``r_cl(t)`` (4-bit I, 4-bit Q, signed).

A sweep runs after the write of channel 3 of sample ``n`` and computes, for
every code ``c``, channel ``h`` and lane ``l`` in that order::

    y_chl(n) = sum over t = 0..253 of x_h(n - 253 + t) * r_cl(t)

with the complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, no
conjugation (the host loads conjugated taps), and 32-bit two's complement
accumulators (they cannot overflow: ``254 * 2 * 32768 * 8 < 2^31``). Each
(code, channel) pass reads 256 words, taps 254 and 255 contributing nothing,
so a sweep is 4 x 4 x 256 = 4,096 cycles. Results of a code whose loaded bit
is clear are not sent.

Throughput
  ``sweep_cycles`` is the number of core cycles from the history write of
  channel 0 of a sample to the last lane result of the sweep over it. It must
  not exceed 4,480.

Clear
  After the chip or datapath reset the correlator writes zeros to every word
  of all eight SRAMs (256 cycles) and clears every loaded bit. No sweep starts
  and no replica word is accepted until the clear is done.

Detector
--------

For each sweep and each loaded code ``c`` the detector receives the values
``y_chl`` of channels 0 to 3. It narrows each part to 16 bits::

    v' = saturate16(v >>> SHIFT)

and holds channels 0 to 2 (3 x LANES complex values of 16 + 16 bits) until
channel 3 arrives. Then, for each lane::

    M_l = sum over h = 0..3 of |I'_hl| + |Q'_hl|        (|-32768| = 32768; 20 bits)

and the code's magnitude for sample ``n`` is ``m_c(n) = max over l of M_l``,
with lane ``l_c(n)`` the lowest lane that reaches it.

Peak tracking (per code)
  The detector keeps ``prev``, the magnitude of the last sample that the code
  was processed for (0 after reset), an armed flag (set after reset) and at
  most one candidate. While the code's loaded bit is clear, all three return
  to their reset state. ``THRESH_c`` and ``CONFIRM`` are used as they stand
  when channel 3 of the code arrives.

  - Idle and armed: if ``m_c(n) > THRESH_c`` a candidate opens with peak
    ``m_c(n)``, left neighbour ``prev``, sample ``n``, lane ``l_c(n)``, the
    sample's stamp, and the four narrowed complex values of that lane. Its
    quiet count is 0 and its right neighbour is pending.
  - With a candidate, at each later sample: if ``m_c(n) > peak`` (strictly)
    the candidate is replaced as above; an equal value does not replace it, so
    of two equal peaks the earlier one wins. Otherwise, if the right neighbour
    is pending it becomes ``m_c(n)``, and the quiet count rises by one.
  - When the quiet count is at least ``CONFIRM`` (0 acts as 1) the peak is
    confirmed, handed to interpolation, and the code is disarmed.
  - The code is armed again at the first sample after the confirming one with
    ``m_c(n) <= THRESH_c``.

  With the default ``CONFIRM`` of 16 a peak is confirmed 512 us after it,
  well inside the 256 ms attitude window.

Interpolation
  With ``L`` = left, ``P`` = peak and ``R`` = right neighbour::

      num = L - R
      den = 2 * (L - 2P + R)
      d   = 0                                    if den = 0
            sign(num) * sign(den) * floor(|num| * 32768 / |den|)   otherwise, clamped to +-16384
      offset = (d * 4480) >>> 15                 (core cycles, signed)
      T      = stamp + offset - LATENCY          (32-bit wrapping)

  ``d`` is the peak's offset from sample ``n`` in units of 2^-15 samples,
  found by a sequential divider.

Bearing unit
------------

The four elements sit at the corners of a square of side half a wavelength
(24 mm at 31.25 kHz and 1,500 m/s) in the vehicle's x-y plane: element 0 at
(0, 0), 1 at (d, 0), 2 at (0, d), 3 at (d, d). For a source in the body-frame
direction ``s`` the phase of element ``e`` leads that of element 0 by
``pi * (e_x s_x + e_y s_y) / d``.

Phase
  Each channel's phase ``phi_h = atan2(Q', I')`` is found by CORDIC in units
  of 2^-16 turns (signed 16 bits), exactly as follows::

      x, y = I', Q' (18-bit signed), z = 0
      if x < 0:   x, y = -x, -y;  z = 32768        (half a turn)
      for i in 0..13:
          if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
          else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
      phi = z mod 65536, read as signed

  with ``A[i] = round(atan(2^-i) * 65536 / (2 pi))``: 8192, 4836, 2555, 1297,
  651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Direction cosines
  Phase differences are wrapped to signed 16 bits (``wrap`` keeps the low 16
  bits as signed)::

      ax = wrap(phi1 - phi0)    bx = wrap(phi3 - phi2)
      ay = wrap(phi2 - phi0)    by = wrap(phi3 - phi1)
      bx' = ax + wrap(bx - ax)  (unwrapped against ax, 17 bits)
      by' = ay + wrap(by - ay)
      u = clamp((ax + bx') >>> 1, -32767, 32767)     (Q1.15)
      v = clamp((ay + by') >>> 1, -32767, 32767)

  ``u`` and ``v`` are the x and y direction cosines in the body frame
  (x forward, y starboard, z down). The third, ``w = sqrt(max(0, 1 - u^2 -
  v^2))``, is formed by the sequencer; the array faces down, so ``w >= 0``.

Sequencer
---------

The sequencer is a microcoded engine around one pipelined FP32 multiply-add
(``a * b + c`` with one rounding, round to nearest even, denormals flushed to
zero) with a 32-entry register file, integer subtract and shift for time
differences and conversion between integers and FP32. Division is by
reciprocal (seed from the exponent, then three Newton steps), square root by
reciprocal square root (seed, three Newton steps). Its programs run one at a
time.

Peak queue
  Each confirmed peak (code, lane, ``T``, magnitude, ``u``, ``v``) waits in a
  queue of four entries, one per code (a newer peak of the same code replaces
  a waiting one). A peak is taken only when the attitude ring holds an entry
  stamped at or after ``T`` (a wrapping difference of 0 or more), so that two
  entries bracket it; an entry stamped exactly at ``T`` is used alone
  (``f = 0``). Waiting slots are examined in turn while the sequencer is idle. A
  poll decides in 5 cycles and the next starts 16 cycles after that, so one
  slot is examined every 21 cycles, and when two peaks become takeable
  together the order in which they are taken is free. A peak is discarded and counted in
  ``peak_timeouts`` when the time base is more than ``PEAK_TIMEOUT`` thousand
  cycles past its ``T``, or when no valid entry is stamped at or before ``T``.
  A peak that is past its timeout when it is examined is discarded, even if it
  is takeable.

Arithmetic
  Every operation is built from the multiply-add with one rounding:
  ``mul(a, b) = fma(a, b, 0)``, and integer to FP32 conversion rounds
  ``x * 2^-s`` once. The reciprocal starts from the bit pattern
  ``0x7EF311C3 - bits(x)`` and takes three steps ``e = fma(-x, y, 2)``,
  ``y = mul(y, e)``. The reciprocal square root starts from
  ``0x5F3759DF - (bits(x) >> 1)`` and takes three steps ``t = mul(x/2, y)``,
  ``t = fma(-t, y, 1.5)``, ``y = mul(y, t)``. Inputs with exponent 255 give
  the quiet NaN ``0x7FC00000``, overflow gives infinity, and results below
  2^-126 flush to zero. The order of operations inside each program is fixed
  by the microcode (``microcode/``). The model may order them otherwise,
  within the limits given under Numerical model.

Programs
  ======================  ===================================================================
  Program                 Work
  ======================  ===================================================================
  initialize              after the chip or datapath reset: state to zero, covariance to
                          the diagonal of ``P0_*``, position marked unset
  interpolate attitude    find entries ``k``, ``k+1`` with ``t_k <= T < t_k+1`` (wrapping
                          differences), ``f = (T - t_k) / (t_k+1 - t_k)``,
                          ``q = normalize((1 - f) q_k + f q_k+1)``
  rotate                  ``w`` from ``u``, ``v``; ``y = R(q) (u, v, w)``, the measured
                          direction in the navigation frame (north, east, down)
  propagate               elapsed time ``dt`` since the last fix (seconds); state and
                          covariance advanced, process noise added
  update                  four scalar updates: range, then ``y`` north, east, down
  report                  fix packet queued for the transmit link
  ======================  ===================================================================

Attitude
  The quaternion ``q = (q0, q1, q2, q3)`` has ``q0`` as its scalar part and
  rotates body axes (x forward, y starboard, z down) into north, east and
  down: ``R(q)`` is the usual direction cosine matrix of a unit quaternion.

Kalman filter
  The nominal state has twelve entries: position ``p`` (north, east, down,
  m), velocity ``v`` (m/s), array misalignment ``a`` (three small angles,
  rad), clock bias ``b`` (s), clock drift ``r`` (s/s) and sound-speed scale
  error ``k``. Errors are additive, so the error state is injected by
  addition after the update and reset to zero.

  Propagation over ``dt``::

      p += v dt          b += r dt
      P  = F P F' + Q    F = I + dt (E_pv + E_br)
      Q  = diag(0,0,0, qa dt, qa dt, qa dt, 0,0,0, 0, qc dt, 0)

  with ``qa = Q_ACCEL`` and ``qc = Q_CLOCK``. The first fix after
  initialization skips propagation.

  Measurements, with ``c = SOUND_SPEED``, beacon position ``p_b``, range
  vector ``d = p_b - p``, ``rho = |d|``, line of sight ``e = d / rho``, and
  travel time ``tau = (T - t_tx) / 140e6`` (integer subtraction first)::

      range:      z = c tau               h = rho / (1 + k) + c b
                  H_p = -e' / (1 + k),  H_b = c,  H_k = -rho / (1 + k)^2
      direction:  z = y                   h = e - M a,   M = R(q) [s x]
                  H_p = -(I - e e') / rho,  H_a = -M

  where ``s = (u, v, w)`` and ``[s x]`` is the cross-product matrix. ``h``
  and ``H`` are evaluated once, at the propagated state. The four scalar
  updates then run in order, each with error state ``dx`` (zero at the
  start)::

      innovation = (z - h) - H dx
      S  = H P H' + R            (R_RANGE for range, R_BEARING for direction)
      K  = P H' / S
      dx = dx + K innovation
      P  = P - K (H P)

  and finally ``x = x + dx``. The covariance is kept symmetric: only its upper
  triangle is stored and updated.

  Every wrapping time difference (travel time, ``dt``, the interpolation
  fraction's numerator and denominator) is read as a signed 32-bit integer
  before its conversion to FP32. ``dt`` is the difference between this fix's
  ``T`` and the previous fix's, and a negative ``dt`` is taken as 0.

  Without a valid time-sync pair or transmit time for the code, the range
  update is skipped and the fix reports range 0. With ``CTRL.filter_enable``
  low the update is skipped and the fix reports the propagated state;
  propagation runs either way. Without a valid time-sync pair the fix reports
  ``T`` in local time. A fix program takes the time-sync pair, the transmit
  time of its code and the registers that it reads in the cycle in which it
  starts, once entries ``k`` and ``k+1`` are found, and uses these values to
  its end, as the initialization program does with ``P0_*``.

  When the position is unset, the first fix sets ``p = p_b - rho_m y`` with
  ``rho_m = c tau`` (or, without a range, leaves it unset) and skips the
  update, whether or not ``CTRL.filter_enable`` is set; the covariance keeps
  its initial values.

  The covariance is stored as the upper triangle (78 words) in the filter
  SRAM, with the state (12 words) and the program's scratch values.

Fix report
  The fix packet carries code, lane, ``T`` converted to host time, magnitude,
  ``u``, ``v``, position, ``rho`` (the measured range ``c tau``) and ``b``.

Numerical model
  ``model/`` holds a float32 model of every program. A fix from the RTL
  matches the model when north, east, down and range are each within
  1e-3 ``L`` or 1e-3 m, and the clock bias within 1e-3 ``L`` / ``SOUND_SPEED``
  or 1e-6 s, whichever is larger in each case. ``L`` is the larger of the
  lengths of the model's position and of the position of the fix's beacon.
  This holds for any order of operations while the measurements agree with
  one geometry (ranges and directions that fit one vehicle track). Where they
  fit none, the filter is ill-conditioned and only a model in the microcode's
  own order matches the RTL.

Derivative: eight lanes
-----------------------

Release 2.0 is release 1.1 with ``LANES`` = 8, the planned lane count. Its
function, statistics clear included, and every target above are release
1.1's; only the lane count and the outline change.

- The correlator runs eight Doppler lanes. At the 25 Hz lane spacing of the
  replica sets the span searched grows from +-62.5 Hz to +-87.5 Hz (4.2 m/s of
  closing speed at 31.25 kHz). The lanes' frequencies are set by the replica
  words that the host loads.
- Lane ``l`` takes bits ``8l+7`` to ``8l`` of each replica word, so all 64 bits
  are used.
- The detector holds 3 x 8 narrowed values of channels 0 to 2. The peak lane,
  the fix packet's lane field and ``res_lane`` carry 0 to 7.
- A sweep's last result slot is ``p + 4104 + LANES`` = ``p + 4112``, so
  ``sweep_cycles`` grows by two cycles. It must still not exceed 4,480.
