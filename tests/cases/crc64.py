POLY = 0x42F0E1EBA9EA3693
TUPLE_BITS = 104


def crc64(tuple_value):
    register = 0
    for bit in range(TUPLE_BITS - 1, -1, -1):
        feedback = ((register >> 63) ^ (tuple_value >> bit)) & 1
        register = (register << 1) & (2**64 - 1)
        if feedback:
            register ^= POLY
    return register
