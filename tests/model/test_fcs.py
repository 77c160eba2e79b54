# ===========================================================================
# test_fcs.py : CRC-32 and frame check sequence
# ===========================================================================

import zlib

from tiemodel import formats as fmt

from builders import crc32_bitwise, ethernet, frame_body


def test_check_value():
    """CRC-32 of the ASCII string 123456789 is 0xCBF43926."""
    assert crc32_bitwise(b"123456789") == 0xCBF43926
    assert fmt.crc32(b"123456789") == 0xCBF43926


def test_known_vectors():
    """The model's CRC-32 agrees with a bitwise reflected 0x04C11DB7 on known strings."""
    vectors = {b"": 0x00000000,
               b"a": 0xE8B7BE43,
               b"The quick brown fox jumps over the lazy dog": 0x414FA339,
               bytes(4): 0x2144DF1C}
    for data, value in vectors.items():
        assert crc32_bitwise(data) == value
        assert fmt.crc32(data) == value


def test_minimal_frame_fcs():
    """A 64-byte frame carries the CRC of its first 60 bytes, least significant byte first."""
    body = frame_body(0xFFFFFFFFFFFF, 0x020000010001, 0x0806, bytes(range(28)))
    assert len(body) == 60
    expected = zlib.crc32(body).to_bytes(4, "little")
    frame = fmt.append_fcs(body)
    assert len(frame) == 64
    assert frame[:60] == body
    assert frame[60:] == expected
    assert fmt.fcs_ok(frame)


def test_residue():
    """A frame with a correct FCS leaves the residue 0xDEBB20E3 before the final inversion."""
    frame = fmt.append_fcs(frame_body(0x020000010101, 0x020000010001, 0x0800, length=100))
    assert zlib.crc32(frame) ^ 0xFFFFFFFF == 0xDEBB20E3


def test_every_single_bit_error_is_seen():
    """A frame with any one bit flipped fails the FCS check."""
    frame = ethernet(0x020000010101, 0x020000010001, 0x0800)
    assert fmt.fcs_ok(frame)
    for bit in range(8 * len(frame)):
        damaged = bytearray(frame)
        damaged[bit // 8] ^= 1 << (bit % 8)
        assert not fmt.fcs_ok(bytes(damaged)), "bit %d" % bit


def test_corrupt_fcs_is_inverted():
    """A corrupted FCS is the correct value inverted."""
    frame = ethernet(0x020000010101, 0x020000010001, 0x0800)
    bad = fmt.corrupt_fcs(frame)
    correct = int.from_bytes(frame[-4:], "little")
    assert int.from_bytes(bad[-4:], "little") == correct ^ 0xFFFFFFFF
    assert bad[:-4] == frame[:-4]
    assert not fmt.fcs_ok(bad)
