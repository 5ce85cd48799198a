"""Bluetooth BR/EDR sync word of a LAP, built as the Bluetooth Core specification's Baseband
part constructs it (sync word definition): the LAP and its Barker extension are scrambled by the
PN sequence, coded by the (64, 30) expurgated BCH code, and scrambled again. Bit n of the result
is the n-th bit sent, so it matches reference.sync_bits."""

BCH_GENERATOR = int("260534236651", 8)
PN_SEQUENCE = 0x83848D96BBCC54FC
PARITY_BITS = 34


def bluetooth_sync_word(lap):
    if not 0 <= lap < 1 << 24:
        raise ValueError("a LAP has 24 bits")

    # Barker extension a24..a29, chosen by a23
    barker = (1, 1, 0, 0, 1, 0) if lap >> 23 & 1 else (0, 0, 1, 1, 0, 1)
    info = lap
    for n, bit in enumerate(barker):
        info |= bit << (24 + n)

    # Scramble, code, scramble
    scrambled = info ^ (PN_SEQUENCE >> PARITY_BITS)
    remainder = scrambled << PARITY_BITS
    for bit in range(63, PARITY_BITS - 1, -1):
        if remainder >> bit & 1:
            remainder ^= BCH_GENERATOR << (bit - PARITY_BITS)
    return ((scrambled << PARITY_BITS) | remainder) ^ PN_SEQUENCE
