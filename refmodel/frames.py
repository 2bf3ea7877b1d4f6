import struct

from .crc import append_fcs

TPID_C = 0x8100
TPID_S = 0x88A8
TPID_OLD = 0x9100

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_PTP = 0x88F7
ETHERTYPE_MPLS = 0x8847
ETHERTYPE_MPLS_MULTICAST = 0x8848
ETHERTYPE_TEB = 0x6558

PROTO_ICMP = 1
PROTO_IPIP = 4
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_IPV6 = 41
PROTO_GRE = 47
PROTO_ICMPV6 = 58
PROTO_NONE = 59

EXT_HOP = 0
EXT_ROUTING = 43
EXT_FRAGMENT = 44
EXT_AH = 51
EXT_DEST = 60

PORT_PTP_EVENT = 319
PORT_PTP_GENERAL = 320
PORT_VXLAN = 4789
PORT_GENEVE = 6081

DEFAULT_DST = bytes.fromhex("021122334455")
DEFAULT_SRC = bytes.fromhex("0266778899aa")
CONTROL_DST = bytes.fromhex("0180c2000000")


class Layer:
    """A header with everything behind it. render(payload) gives its bytes with
    the payload placed after the innermost header. ethertype and protocol name
    the layer to the header in front of it."""

    def __init__(self, render, ethertype=None, protocol=None):
        self.render = render
        self.ethertype = ethertype
        self.protocol = protocol


def _body(inner, payload):
    return inner.render(payload) if inner is not None else bytes(payload)


def _checksum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# layer 2

def ethernet(inner, tags=(), ethertype=None, dst=DEFAULT_DST, src=DEFAULT_SRC):
    """tags is a list of (tpid, tci) in wire order."""
    kind = ethertype if ethertype is not None else inner.ethertype

    def render(payload):
        tag_bytes = b"".join(struct.pack("!HH", tpid, tci) for tpid, tci in tags)
        return dst + src + tag_bytes + struct.pack("!H", kind) + _body(inner, payload)

    return Layer(render, ethertype=ETHERTYPE_TEB)


def control_address(low):
    """Bridge-filtered group address 01-80-C2-00-00-xx."""
    return CONTROL_DST[:5] + bytes([low])


def readdress(layer, dst):
    """The same frame sent to another destination address."""
    return Layer(lambda payload: bytes(dst) + layer.render(payload)[6:], ethertype=layer.ethertype,
                 protocol=layer.protocol)


def cut(layer, length):
    """The first `length` header bytes, with no payload behind them."""
    return Layer(lambda payload: layer.render(b"")[:length], ethertype=layer.ethertype, protocol=layer.protocol)


def tag_list(count, vid=100, tpids=None):
    if tpids is None:
        tpids = [TPID_S] * (count - 1) + [TPID_C] if count else []
    return [(tpid, (vid + index) & 0x0FFF) for index, tpid in enumerate(tpids)]


def raw(ethertype=None, protocol=None, data=b""):
    return Layer(lambda payload: bytes(data) + bytes(payload), ethertype=ethertype, protocol=protocol)


def arp(opcode=1):
    def render(payload):
        body = struct.pack("!HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, opcode,
                           DEFAULT_SRC, bytes([10, 0, 0, 1]), bytes(6), bytes([10, 0, 0, 2]))
        return body + bytes(payload)

    return Layer(render, ethertype=ETHERTYPE_ARP)


def ptp(message_type, sequence=1, domain=0):
    """IEEE 1588-2019 common header, messageType in the low nibble of byte 0."""

    def render(payload):
        length = 44
        header = struct.pack("!BBHBBH", message_type & 0x0F, 0x12, length, domain, 0, 0)
        header += bytes(8) + bytes(4) + DEFAULT_SRC[:8].ljust(10, b"\x00")
        header += struct.pack("!HBB", sequence, 0, 0x7F)
        return header + bytes(10) + bytes(payload)

    return Layer(render, ethertype=ETHERTYPE_PTP)


def mpls(inner, labels=1, first_label=16, ethertype=ETHERTYPE_MPLS):
    def render(payload):
        entries = b""
        for index in range(labels):
            bottom = 1 if index == labels - 1 else 0
            word = ((first_label + index) & 0xFFFFF) << 12 | bottom << 8 | 64
            entries += struct.pack("!I", word)
        return entries + _body(inner, payload)

    return Layer(render, ethertype=ethertype)


# layer 3

def ipv4(inner, ihl=5, version=4, fragment=0, protocol=None, ttl=64,
         src=(192, 168, 1, 1), dst=(192, 168, 1, 2)):
    """fragment is the 16-bit flags and offset field."""
    number = protocol if protocol is not None else inner.protocol

    def render(payload):
        body = _body(inner, payload)
        options = bytes([1] * max(0, 4 * ihl - 20))
        total = 20 + len(options) + len(body)
        header = struct.pack("!BBHHHBBH4s4s", (version & 0xF) << 4 | (ihl & 0xF), 0, total & 0xFFFF,
                             0x1234, fragment & 0xFFFF, ttl, number, 0, bytes(src), bytes(dst)) + options
        if ihl >= 5:
            check = _checksum(header)
            header = header[:10] + struct.pack("!H", check) + header[12:]
        return header + body

    return Layer(render, ethertype=ETHERTYPE_IPV4, protocol=PROTO_IPIP)


def extension(kind, length=0, fragment_offset=0, more=False):
    """An IPv6 extension header description: kind is the next-header code that
    names it, length the header's own length field."""
    return {"kind": kind, "length": length, "offset": fragment_offset, "more": more}


def _extension_bytes(header, next_header):
    kind = header["kind"]
    if kind == EXT_FRAGMENT:
        field = (header["offset"] & 0x1FFF) << 3 | (1 if header["more"] else 0)
        return struct.pack("!BBHI", next_header, 0, field, 0xABCD)
    if kind == EXT_AH:
        size = 4 * (header["length"] + 2)
        return struct.pack("!BBHII", next_header, header["length"], 0, 0x100, 1) + bytes(size - 12)
    size = 8 * (header["length"] + 1)
    if kind == EXT_ROUTING:
        return struct.pack("!BBBB", next_header, header["length"], 4, 0) + bytes(size - 4)
    # padn option filling the rest
    return struct.pack("!BBBB", next_header, header["length"], 1, size - 4) + bytes(size - 4)


def extension_size(header):
    if header["kind"] == EXT_FRAGMENT:
        return 8
    if header["kind"] == EXT_AH:
        return 4 * (header["length"] + 2)
    return 8 * (header["length"] + 1)


def ipv6(inner, extensions=(), version=6, next_header=None, hop_limit=64):
    final = next_header if next_header is not None else inner.protocol

    def render(payload):
        body = _body(inner, payload)
        chain = b""
        codes = [header["kind"] for header in extensions] + [final]
        for index, header in enumerate(extensions):
            chain += _extension_bytes(header, codes[index + 1])
        src = bytes.fromhex("20010db8000000000000000000000001")
        dst = bytes.fromhex("20010db8000000000000000000000002")
        first = (version & 0xF) << 28
        header = struct.pack("!IHBB", first, (len(chain) + len(body)) & 0xFFFF, codes[0], hop_limit) + src + dst
        return header + chain + body

    return Layer(render, ethertype=ETHERTYPE_IPV6, protocol=PROTO_IPV6)


# layer 4

def tcp(source=40000, destination=80):
    def render(payload):
        return struct.pack("!HHIIBBHHH", source, destination, 1, 0, 5 << 4, 0x18, 8192, 0, 0) + bytes(payload)

    return Layer(render, protocol=PROTO_TCP)


def udp(destination, inner=None, source=50000):
    def render(payload):
        body = _body(inner, payload)
        return struct.pack("!HHHH", source, destination, (8 + len(body)) & 0xFFFF, 0) + body

    return Layer(render, protocol=PROTO_UDP)


def icmp(v6=False):
    def render(payload):
        kind = 128 if v6 else 8
        return struct.pack("!BBHHH", kind, 0, 0, 1, 1) + bytes(payload)

    return Layer(render, protocol=PROTO_ICMPV6 if v6 else PROTO_ICMP)


def gre(inner, checksum=False, key=False, sequence=False, version=0, protocol_type=None):
    kind = protocol_type if protocol_type is not None else inner.ethertype

    def render(payload):
        flags = (0x8000 if checksum else 0) | (0x2000 if key else 0) | (0x1000 if sequence else 0) | (version & 7)
        header = struct.pack("!HH", flags, kind)
        if checksum:
            header += struct.pack("!HH", 0, 0)
        if key:
            header += struct.pack("!I", 0x5A5A)
        if sequence:
            header += struct.pack("!I", 7)
        return header + _body(inner, payload)

    return Layer(render, protocol=PROTO_GRE)


def vxlan(inner_ethernet, vni=5000):
    header = raw(data=struct.pack("!II", 0x08000000, vni << 8))

    def render(payload):
        return header.render(b"") + inner_ethernet.render(payload)

    return udp(PORT_VXLAN, Layer(render))


def geneve_options(length, critical=False):
    """`length` 4-byte words of option TLVs, each at most 32 words. The first
    option's type carries the critical bit when the header has it."""
    data = b""
    while length:
        words = min(length, 32)
        kind = 0x10 + len(data) % 0x70 | (0x80 if critical and not data else 0)
        data += struct.pack("!HBB", 0x0103, kind, words - 1) + bytes(range(4 * (words - 1)))
        length -= words
    return data


def geneve(inner, opt_len=0, critical=False, version=0, vni=6000, protocol_type=None):
    kind = protocol_type if protocol_type is not None else inner.ethertype

    def render(payload):
        first = (version & 3) << 6 | (opt_len & 0x3F)
        header = struct.pack("!BBHI", first, 0x40 if critical else 0, kind, vni << 8)
        return header + geneve_options(opt_len, critical) + _body(inner, payload)

    return udp(PORT_GENEVE, Layer(render))


# whole frames

def frame_bytes(layer, size, payload_byte=0xA5):
    """Bytes of a frame of `size` bytes with FCS. The payload fills the frame
    behind the innermost header, and a frame shorter than 64 bytes is padded.
    A frame whose headers alone are longer than `size` keeps its headers."""
    header = layer.render(b"")
    payload = bytes([payload_byte]) * max(0, size - 4 - len(header))
    data = layer.render(payload)
    if len(data) < 60:
        data += bytes(60 - len(data))
    return append_fcs(data)


def runt_bytes(layer, size):
    """A runt of `size` bytes with a correct FCS over its first size - 4 bytes."""
    data = layer.render(bytes(64))[:size - 4]
    return append_fcs(data)


def header_length(layer):
    return len(layer.render(b""))
