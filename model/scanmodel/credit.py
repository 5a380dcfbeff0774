"""Credit stream messages and their serial form."""
from .crc import crc8

MESSAGE_START = 0xA5


def encode_message(limit):
    body = (limit & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes([MESSAGE_START]) + body + bytes([crc8(body)])


def message_bits(limit, idle_bits=2):
    """Line levels of one message, one entry per 64 ns bit, idle bits after it."""
    bits = []
    for byte in encode_message(limit):
        bits.append(0)
        bits.extend((byte >> i) & 1 for i in range(8))
        bits.append(1)
    return bits + [1] * idle_bits


def stream_bits(limits, idle_bits=2):
    bits = []
    for limit in limits:
        bits.extend(message_bits(limit, idle_bits))
    return bits


def decode_characters(bits):
    """UART characters found in a list of bit levels, each sampled once a bit."""
    characters = []
    i = 0
    while i + 10 <= len(bits):
        if bits[i] == 1:
            i += 1
            continue
        if bits[i + 9] != 1:
            # Framing error: resynchronize on the next falling edge
            i += 1
            continue
        characters.append(sum(bits[i + 1 + j] << j for j in range(8)))
        i += 10
    return characters


def decode_messages(bits):
    """Credit limits of the good messages in a bit stream, in order."""
    characters = decode_characters(bits)
    limits = []
    i = 0
    while i + 6 <= len(characters):
        if characters[i] != MESSAGE_START:
            i += 1
            continue
        body = bytes(characters[i + 1:i + 5])
        if crc8(body) != characters[i + 5]:
            i += 1
            continue
        limits.append(int.from_bytes(body, "little"))
        i += 6
    return limits
