"""Packet and result case files, one $readmemh word a line."""

PACKET_DIGITS = 96
RESULT_DIGITS = 72
PACKET_END = 1 << 383
RESULT_END = 1 << 287
ACCEPT_DIGITS = 16
ACCEPT_END = 1 << 63


def encode_packet(kind, tag=0, x=0, y=0, cover=0, z0=0, dzdx=0, dzdy=0):
    word = (kind & 0x3) << 374
    word |= (tag & 0xFFF) << 362
    word |= (x & 0x1F) << 357
    word |= (y & 0x1F) << 352
    word |= (cover & ((1 << 256) - 1)) << 96
    word |= (z0 & 0xFFFFFFFF) << 64
    word |= (dzdx & 0xFFFFFFFF) << 32
    word |= dzdy & 0xFFFFFFFF
    return word


def decode_packet(word):
    return ((word >> 374) & 0x3, (word >> 362) & 0xFFF, (word >> 357) & 0x1F, (word >> 352) & 0x1F,
            (word >> 96) & ((1 << 256) - 1), (word >> 64) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF,
            word & 0xFFFFFFFF)


def encode_result(tag, x, y, cover):
    return ((tag & 0xFFF) << 266) | ((x & 0x1F) << 261) | ((y & 0x1F) << 256) | (cover & ((1 << 256) - 1))


def decode_result(word):
    return (word >> 266) & 0xFFF, (word >> 261) & 0x1F, (word >> 256) & 0x1F, word & ((1 << 256) - 1)


def format_lines(header, words, digits, end_marker):
    lines = [f"// {header}"]
    lines += [f"{word:0{digits}x}" for word in words]
    lines.append(f"{end_marker:0{digits}x}")
    return "\n".join(lines) + "\n"


def format_packets(header, packets):
    return format_lines(header, (encode_packet(*packet) for packet in packets), PACKET_DIGITS, PACKET_END)


def format_results(header, results):
    return format_lines(header, (encode_result(*result) for result in results), RESULT_DIGITS, RESULT_END)


def encode_sink(ready_cycles, stall_cycles):
    return ACCEPT_END | ((ready_cycles & 0xFFFF) << 16) | (stall_cycles & 0xFFFF)


def decode_sink(word):
    return (word >> 16) & 0xFFFF, word & 0xFFFF


def format_accepts(header, cycles, ready_cycles=1, stall_cycles=0):
    lines = [f"// {header}"]
    lines += [f"{cycle:0{ACCEPT_DIGITS}x}" for cycle in cycles]
    lines.append(f"{encode_sink(ready_cycles, stall_cycles):0{ACCEPT_DIGITS}x}")
    return "\n".join(lines) + "\n"


def read_words(path, digits, end_marker):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {len(line)}")
            word = int(line, 16)
            if word & end_marker:
                return words
            words.append(word)
    raise ValueError(f"{path}: no end marker")


def read_packets(path):
    return [decode_packet(word) for word in read_words(path, PACKET_DIGITS, PACKET_END)]


def read_results(path):
    from hiz_model import Result
    return [Result(*decode_result(word)) for word in read_words(path, RESULT_DIGITS, RESULT_END)]


def read_accepts(path):
    """Acceptance cycles and the sink pattern (ready cycles, stall cycles) of an accepts file."""
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != ACCEPT_DIGITS:
                raise ValueError(f"{path}:{number}: expected {ACCEPT_DIGITS} hex digits, found {len(line)}")
            word = int(line, 16)
            if word & ACCEPT_END:
                return words, decode_sink(word)
            words.append(word)
    raise ValueError(f"{path}: no end marker")


def read_header(path):
    with open(path) as stream:
        return stream.readline().rstrip("\n")
