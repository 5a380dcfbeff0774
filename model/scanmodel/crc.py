"""CRC-32 of the frames and CRC-8 of the credit messages."""
import zlib


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value
