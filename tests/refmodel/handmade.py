import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

DST = bytes.fromhex("021122334455")
SRC = bytes.fromhex("0266778899aa")


def ether(ethertype, *tags, dst=DST):
    """Destination, source, then each (tpid, vid) tag, then the EtherType."""
    header = dst + SRC
    for tpid, vid in tags:
        header += struct.pack("!HH", tpid, vid)
    return header + struct.pack("!H", ethertype)


def ipv4(protocol, ihl=5, version=4, fragment=0, total=0):
    header = struct.pack("!BBHHHBBH4s4s", version << 4 | ihl, 0, total, 1, fragment, 64, protocol, 0,
                         bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]))
    return header + bytes([1] * max(0, 4 * ihl - 20))


def ipv6(next_header, version=6):
    return struct.pack("!IHBB", version << 28, 0, next_header, 64) + bytes(32)


def extension(next_header, length):
    """Hop-by-Hop, Routing or Destination Options of 8 * (length + 1) bytes."""
    return bytes([next_header, length]) + bytes(8 * (length + 1) - 2)


def fragment_header(next_header, offset, more=0):
    return struct.pack("!BBHI", next_header, 0, offset << 3 | more, 7)


def ah(next_header, length):
    """Authentication Header of 4 * (length + 2) bytes."""
    return bytes([next_header, length]) + bytes(4 * (length + 2) - 2)


def tcp():
    return struct.pack("!HHIIBBHHH", 1000, 80, 0, 0, 0x50, 0x02, 1000, 0, 0)


def udp(port):
    return struct.pack("!HHHH", 2000, port, 8, 0)


def ptp(message_type):
    return bytes([message_type]) + bytes([2]) + bytes(42)


def mpls(*labels):
    """Label entries, the last with the bottom-of-stack bit."""
    out = b""
    for index, label in enumerate(labels):
        bottom = 1 if index == len(labels) - 1 else 0
        out += struct.pack("!I", label << 12 | bottom << 8 | 64)
    return out


def gre(protocol_type, checksum=False, key=False, sequence=False, version=0):
    flags = (0x8000 if checksum else 0) | (0x2000 if key else 0) | (0x1000 if sequence else 0) | version
    size = 4 * (checksum + key + sequence)
    return struct.pack("!HH", flags, protocol_type) + bytes(size)


def vxlan():
    return struct.pack("!II", 0x08000000, 42 << 8)


def geneve(protocol_type, opt_len=0, critical=False, version=0):
    """Fixed header and opt_len words of options, which the walk skips unread."""
    first = version << 6 | opt_len
    return struct.pack("!BBHI", first, 0x40 if critical else 0, protocol_type, 77 << 8) + bytes([0xEE] * 4 * opt_len)


def control(low):
    return bytes.fromhex("0180c20000") + bytes([low])


def pad(data, length=60):
    return data + bytes(max(0, length - len(data)))
