import math

# FIXED POINT UNITS
#
# Angles are in units of 2^-16 cycle. Carrier rate is in cycles per sample
# times 2^32 (24-bit signed), code rate offset in chips per sample times 2^32
# (18-bit signed). The carrier integrator holds the carrier rate with 16 more
# fraction bits. Every right shift in this file is arithmetic (floor), and
# every "sat" clamps to the signed range of the stated width.

ANGLE_BITS = 16
CORDIC_ITERATIONS = 14
CORDIC_INPUT_BITS = 17          # normalised |x|, |y| below 2^17
CORDIC_WORD_BITS = 20           # x, y never leave 20-bit signed
DISCRIMINATOR_FRACTION = 13     # code discriminator output, 1.0 = 2^13
DIVIDER_BITS = 24               # denominator after normalisation
INTEGRATOR_BITS = 40
INTEGRATOR_FRACTION = 16
CARRIER_RATE_BITS = 24
CODE_RATE_BITS = 18
CORRELATOR_BITS = 18

# Carrier aiding: code offset = carrier rate / 1540, both per sample times
# 2^32. The rate is cut to 18 bits so that the product fits the shared 18x18
# multiplier; 87154 = round(64 * 2^21 / 1540).
AID_PRESHIFT = 6
AID_MULTIPLIER = 87154
AID_SHIFT = 21

ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ANGLE_BITS + 0.5)
              for i in range(CORDIC_ITERATIONS)]

CORRELATOR_NAMES = ("VE_I", "VE_Q", "E_I", "E_Q", "P_I", "P_Q", "L_I", "L_Q", "VL_I", "VL_Q")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# GAIN REGISTERS
#
# LOOP_GAINS_SHORT and LOOP_GAINS_LONG share one layout:
#   [4:0]   pll_prop_shift   rate += (phase_error << 16) >> shift
#   [9:5]   pll_int_shift    integrator += (phase_error << 16) >> shift
#   [14:10] fll_shift        integrator += (frequency_error << 16) >> shift
#   [19:15] dll_shift        code offset -= discriminator >> shift
#   [27:20] zero
#   [28]    pll_enable
#   [29]    fll_enable
#   [30]    dll_enable
#   [31]    zero

def pack_gains(prop, integ, fll, dll, pll_enable=1, fll_enable=1, dll_enable=1):
    return (prop & 31) | (integ & 31) << 5 | (fll & 31) << 10 | (dll & 31) << 15 \
        | (pll_enable & 1) << 28 | (fll_enable & 1) << 29 | (dll_enable & 1) << 30


def unpack_gains(word):
    return {
        "prop": word & 31,
        "integ": (word >> 5) & 31,
        "fll": (word >> 10) & 31,
        "dll": (word >> 15) & 31,
        "pll_enable": (word >> 28) & 1,
        "fll_enable": (word >> 29) & 1,
        "dll_enable": (word >> 30) & 1,
    }


# Short gains suit 1 ms dumps (dump_chips = 1023). The FLL error of a
# 1023-chip dump in angle units equals the frequency error in rate units to
# 0.1%, so fll = 4 removes 1/16 of it per dump, about 23 Hz PLL bandwidth.
# Long gains suit 10 ms (L1C, B1C) and 4 ms (E1) periods, about 5 Hz. The FLL
# stays well below the PLL proportional gain, because a strong FLL cancels
# the frequency step that the PLL uses to remove a phase error.
GAINS_SHORT = pack_gains(4, 9, 4, 6)
GAINS_LONG = pack_gains(6, 10, 7, 6)


# STATE RECORD
#
# Code macro 3 word 160 + channel:
#   [39:0]    carrier integrator (signed 40, carrier rate times 2^16)
#   [57:40]   previous P_I (signed 18)
#   [75:58]   previous P_Q (signed 18)
#   [79:76]   generation
#   [80]      written
#   [127:81]  zero

def pack_record(integrator, previous_i, previous_q, generation):
    return (integrator & ((1 << 40) - 1)) | (previous_i & 0x3FFFF) << 40 \
        | (previous_q & 0x3FFFF) << 58 | (generation & 15) << 76 | 1 << 80


def unpack_record(word):
    return {
        "integrator": to_signed(word, 40),
        "previous_i": to_signed(word >> 40, 18),
        "previous_q": to_signed(word >> 58, 18),
        "generation": (word >> 76) & 15,
        "written": (word >> 80) & 1,
    }


# CORDIC

def normalise_pair(x, y):
    length = (abs(x) | abs(y)).bit_length()
    shift = length - CORDIC_INPUT_BITS
    if shift > 0:
        return x >> shift, y >> shift
    return x << -shift, y << -shift


def cordic_angle(x, y, trace=None):
    if x == 0 and y == 0:
        return 0
    x, y = normalise_pair(x, y)

    # Two-quadrant fold: atan(y/x) is unchanged by turning the vector half a cycle
    if x < 0:
        x, y = -x, -y

    angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
        if trace is not None:
            trace.append((x, y, angle))
    return angle


# DISCRIMINATORS

def power(i, q):
    return i * i + q * q


def phase_discriminator(prompt_i, prompt_q):
    return cordic_angle(prompt_i, prompt_q)


def frequency_discriminator(previous_i, previous_q, prompt_i, prompt_q):
    cross = previous_i * prompt_q - prompt_i * previous_q
    dot = previous_i * prompt_i + previous_q * prompt_q
    return cordic_angle(dot, cross)


def code_discriminator(correlators):
    ve_i, ve_q, e_i, e_q, p_i, p_q, l_i, l_q, vl_i, vl_q = correlators
    very_early = power(ve_i, ve_q)
    early = power(e_i, e_q)
    prompt = power(p_i, p_q)
    late = power(l_i, l_q)
    very_late = power(vl_i, vl_q)

    # The very early pair enters with the sign of the early pair. With the
    # opposite sign the curve crosses zero again near 0.4 and 0.7 chip.
    numerator = 2 * (early - late) + (very_early - very_late)

    # Prompt power in the denominator keeps the slope near zero moderate,
    # because |E|^2 + |L|^2 alone is only 1/8 of the peak there.
    denominator = 2 * (early + prompt + late)
    if denominator == 0:
        return 0

    # Sign-magnitude division on a 24-bit denominator
    shift = max(0, denominator.bit_length() - DIVIDER_BITS)
    magnitude = abs(numerator) >> shift
    denominator >>= shift
    limit = (1 << (DISCRIMINATOR_FRACTION + 1)) - 1
    if magnitude >= 2 * denominator:
        quotient = limit
    else:
        quotient = (magnitude << DISCRIMINATOR_FRACTION) // denominator
    return -quotient if numerator < 0 else quotient


def carrier_aid(carrier_rate):
    return ((carrier_rate >> AID_PRESHIFT) * AID_MULTIPLIER + (1 << (AID_SHIFT - 1))) >> AID_SHIFT


# LOOP FILTER

class LoopFilter:
    def __init__(self):
        self.records = {}

    # A set-up drops the record, because the generation wraps after 16 set-ups without a dump
    def restart(self, channel):
        self.records.pop(channel, None)

    def update(self, channel, generation, short, correlators, carrier_rate, code_rate,
               gains_short=GAINS_SHORT, gains_long=GAINS_LONG, detail=None):
        gains = unpack_gains(gains_short if short else gains_long)
        prompt_i, prompt_q = correlators[4], correlators[5]

        # Record of another generation, or none since the set-up, starts the loop afresh
        record = self.records.get(channel)
        fresh = record is None
        if not fresh:
            fields = unpack_record(record)
            fresh = not fields["written"] or fields["generation"] != (generation & 15)
        if fresh:
            integrator = carrier_rate << INTEGRATOR_FRACTION
        else:
            integrator = fields["integrator"]

        # Discriminators
        phase_error = phase_discriminator(prompt_i, prompt_q)
        if fresh:
            frequency_error = 0
        else:
            frequency_error = frequency_discriminator(fields["previous_i"], fields["previous_q"],
                                                      prompt_i, prompt_q)
        code_error = code_discriminator(correlators)

        # Carrier loop
        pll_term = phase_error if gains["pll_enable"] else 0
        fll_term = frequency_error if gains["fll_enable"] else 0
        integrator += (pll_term << INTEGRATOR_FRACTION) >> gains["integ"]
        integrator += (fll_term << INTEGRATOR_FRACTION) >> gains["fll"]
        integrator = saturate(integrator, INTEGRATOR_BITS)
        proportional = (pll_term << INTEGRATOR_FRACTION) >> gains["prop"]
        new_carrier = saturate((integrator + proportional) >> INTEGRATOR_FRACTION, CARRIER_RATE_BITS)

        # Carrier-aided code loop
        dll_term = code_error >> gains["dll"] if gains["dll_enable"] else 0
        new_code = saturate(carrier_aid(new_carrier) - dll_term, CODE_RATE_BITS)

        self.records[channel] = pack_record(integrator, prompt_i, prompt_q, generation)
        if detail is not None:
            detail.update(fresh=fresh, phase_error=phase_error, frequency_error=frequency_error,
                          code_error=code_error, integrator=integrator,
                          record=self.records[channel])
        return new_carrier, new_code
