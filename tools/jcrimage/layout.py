"""SDRAM address map and placement of descriptors and frames."""

from dataclasses import dataclass, field

from .errors import ImageError

IMAGE_BYTES = 1 << 27
LINE_BYTES = 64
UNIT_BYTES = 16
BANK_BYTES = 1 << 12
DESCRIPTOR_BYTES = 16
FRAME_ALIGN = 8

# Streams up to this size are placed with care for their start channel and
# bank. Larger ones cross banks and lines by themselves and are packed densely.
SMALL_STREAM_BYTES = 4096


def line_channel(address):
    return bin((address % IMAGE_BYTES) >> 6).count("1") & 1


def address_bank(address):
    return (address >> 12) & 3


def address_row(address):
    return (address >> 14) & 0x1FFF


def channel_word(address):
    column = (((address >> 7) & 0x1F) << 4) | ((address >> 2) & 0xF)
    return (address_row(address) << 11) | (address_bank(address) << 9) | column


def _into_bank(position, size, bank):
    """First address from position where a frame of size lies whole in a block of bank."""
    if size > BANK_BYTES:
        raise ImageError(f"a frame of {size} bytes does not fit one {BANK_BYTES}-byte bank block")
    block = position >> 12
    if address_bank(position) == bank and (position & (BANK_BYTES - 1)) + size <= BANK_BYTES:
        return position
    block += 1
    while block & 3 != bank:
        block += 1
    return block << 12


def frame_positions(start, sizes, bank=None):
    """Place frames one after another from start, returning their addresses and the end.
    With bank set, every frame lies whole in a 4 KiB block of that bank."""
    positions = []
    position = start
    for size in sizes:
        position = (position + FRAME_ALIGN - 1) & -FRAME_ALIGN
        if size <= LINE_BYTES and (position & (LINE_BYTES - 1)) + size > LINE_BYTES:
            position = (position | (LINE_BYTES - 1)) + 1
        if bank is not None:
            position = _into_bank(position, size, bank)
        positions.append(position)
        position += size
    return positions, position


def channel_bytes(positions, sizes):
    totals = [0, 0]
    for position, size in zip(positions, sizes):
        end = position + size
        while position < end:
            line_end = (position | (LINE_BYTES - 1)) + 1
            piece = min(end, line_end) - position
            totals[line_channel(position)] += piece
            position += piece
    return totals


def units_read(position, size):
    first = position // UNIT_BYTES
    last = (position + size - 1) // UNIT_BYTES
    return last - first + 1


@dataclass
class Request:
    port: int
    sizes: list
    begin_ns: int = 0
    end_ns: float = float("inf")


@dataclass
class Placement:
    descriptor_addresses: list = field(default_factory=list)
    positions: list = field(default_factory=list)
    start_banks: list = field(default_factory=list)
    port_channel_bytes: list = field(default_factory=lambda: [[0, 0] for _ in range(4)])
    descriptor_end: int = 0
    image_end: int = 0
    skipped_bytes: int = 0


def _dense_bound(requests):
    total = 0
    for request in requests:
        total += DESCRIPTOR_BYTES * len(request.sizes)
        for size in request.sizes:
            total += (size + FRAME_ALIGN - 1) & -FRAME_ALIGN
            if size <= LINE_BYTES:
                total += LINE_BYTES - FRAME_ALIGN
    return total + LINE_BYTES


def _concurrent(first, second):
    return first.begin_ns < second.end_ns and second.begin_ns < first.end_ns


def _candidates(cursor, small, bank_usable):
    block = cursor >> 12
    bases = [cursor] + [(block + step) << 12 for step in range(1, 4)
                        if bank_usable(address_bank((block + step) << 12))]
    if not small:
        return bases
    starts = []
    for base in bases:
        line = (base + LINE_BYTES - 1) & -LINE_BYTES
        starts.extend([base, line, line + LINE_BYTES])
    return sorted(set(starts))


def place(requests, bank=None):
    """Place descriptor tables, then each stream's frames. bank forces every frame into
    that one bank of both channels, the worst case for row conflicts."""
    if bank is not None and bank not in range(4):
        raise ImageError(f"bank {bank} does not exist, a channel has banks 0 to 3")
    placement = Placement()

    # Descriptor tables first, one contiguous table per stream
    cursor = 0
    for request in requests:
        placement.descriptor_addresses.append(cursor)
        cursor += DESCRIPTOR_BYTES * len(request.sizes)
    placement.descriptor_end = cursor
    cursor = (cursor + LINE_BYTES - 1) & -LINE_BYTES

    slack = IMAGE_BYTES - _dense_bound(requests)
    global_bytes = [0, 0]
    placed = []

    for index, request in enumerate(requests):
        if bank is not None:
            positions, end = frame_positions(cursor, request.sizes, bank)
            split = channel_bytes(positions, request.sizes)
            aligned = sum((size + FRAME_ALIGN - 1) & -FRAME_ALIGN for size in request.sizes)
            placement.skipped_bytes += end - cursor - aligned
            placement.positions.append(positions)
            placement.start_banks.append(bank)
            for channel in (0, 1):
                placement.port_channel_bytes[request.port][channel] += split[channel]
            cursor = end
            continue

        total = sum(request.sizes)
        small = total <= SMALL_STREAM_BYTES
        own = placement.port_channel_bytes[request.port]
        peers = [placement.start_banks[other] for other in placed
                 if _concurrent(requests[other], request)]

        # Jumping to another bank only pays when fewer concurrent streams start there
        here = peers.count(address_bank(cursor))
        best = None
        for start in _candidates(cursor, small, lambda bank: peers.count(bank) < here):
            skip = start - cursor
            if skip and (skip > slack or (not small and skip * 16 > total)):
                continue
            bank_penalty = peers.count(address_bank(start))
            if small:
                positions, end = frame_positions(start, request.sizes)
                split = channel_bytes(positions, request.sizes)
                port_imbalance = abs(own[0] + split[0] - own[1] - split[1])
                global_imbalance = abs(global_bytes[0] + split[0] - global_bytes[1] - split[1])
            else:
                positions = end = split = None
                port_imbalance = global_imbalance = 0
            key = (bank_penalty, port_imbalance, global_imbalance, skip)
            if best is None or key < best[0]:
                best = (key, start, positions, end, split)

        _, start, positions, end, split = best
        if positions is None:
            positions, end = frame_positions(start, request.sizes)
            split = channel_bytes(positions, request.sizes)
        slack -= start - cursor
        placement.skipped_bytes += start - cursor
        placement.positions.append(positions)
        placement.start_banks.append(address_bank(start))
        for channel in (0, 1):
            own[channel] += split[channel]
            global_bytes[channel] += split[channel]
        placed.append(index)
        cursor = end

    placement.image_end = cursor
    if cursor > IMAGE_BYTES:
        raise ImageError(f"image needs {cursor:,} bytes, the SDRAM holds {IMAGE_BYTES:,} (128 MiB)")
    return placement
