from dataclasses import dataclass

from .codes import FCS_BYTES, HOLD_BYTES, MAX_FRAME
from .crc import fcs_ok

# bytes of an aborted frame that never reach the core side, derived in the case files manual
CAPTURE_BYTES = 3
ABORT_LOSS_MIN = CAPTURE_BYTES + FCS_BYTES + 1
WORD_BYTES = 4

# a receive reset between the rising edges of bytes k and k + 1 keeps the words written to the
# crossing fifo by the edge of byte k - 3, derived in the case files manual
RESET_LOSS = 10

# word w of a frame is completed by byte 4 w + 7, behind the bytes held back as the possible FCS
WORD_DONE_BYTES = FCS_BYTES + WORD_BYTES - 1


@dataclass
class EndStatus:
    length: int
    fcs_error: int
    rx_error: int
    giant: int
    abort: int
    delivered: bytes

    @property
    def runt(self):
        return len(self.delivered) < HOLD_BYTES

    def events(self):
        names = []
        if not (self.fcs_error or self.rx_error or self.giant or self.abort):
            names.append("frame_ok")
        for name in ("fcs_error", "rx_error", "giant", "abort"):
            if getattr(self, name):
                names.append(name)
        return names


def full_cut(frame, full_at):
    """The byte at which a full crossing FIFO cuts the frame, or -1 when the frame
    ends or reaches 2,000 bytes first. full_at is the first byte that the MAC
    receives while the FIFO has no room, and the cut comes at the first byte from
    there on that completes a word."""
    if full_at < 0:
        return -1
    cut = max(full_at, WORD_DONE_BYTES)
    cut += (WORD_DONE_BYTES - cut) % WORD_BYTES
    return cut if cut < min(len(frame), MAX_FRAME) else -1


def receive(frame, er_at=-1, stop_at=-1, reset_at=-1, full_at=-1):
    """End status and delivered bytes of a frame as the MAC hands it to the lane.

    frame holds every byte from the destination address to the last FCS byte.
    stop_at is the last byte sent before the receive clock stops, and reset_at
    the last byte whose rising edge comes before the port's receive domain
    reset. full_at is the first byte received while the crossing FIFO is full,
    for a frame whose start found room. An aborted frame delivers exactly its
    length in bytes, a whole number of words."""
    if reset_at >= 0:
        if stop_at >= 0 or er_at >= 0 or full_at >= 0:
            raise ValueError("a frame cut by a receive reset takes no clock stop, full FIFO or receive error")
        if reset_at % WORD_BYTES != 2 or not RESET_LOSS <= reset_at < min(len(frame) - 1, MAX_FRAME):
            raise ValueError("a receive reset after byte %d does not leave whole words in a known state" % reset_at)
        length = reset_at - RESET_LOSS
        return EndStatus(length, 0, 0, 0, 1, bytes(frame[:length]))

    if stop_at >= 0 and full_at >= 0:
        raise ValueError("a clock stop and a full crossing FIFO in one frame are not modelled")

    cut = full_cut(frame, full_at)
    if cut >= 0:
        # the word completed by the cut byte and the three bytes behind it never cross
        length = cut - WORD_DONE_BYTES
        return EndStatus(length, 0, int(0 <= er_at < cut), 0, 1, bytes(frame[:length]))

    aborted = 0 <= stop_at < len(frame) - 1
    sent = frame[:stop_at + 1] if aborted else frame
    rx_error = int(0 <= er_at < min(len(sent), MAX_FRAME))

    if aborted and MAX_FRAME < len(sent) <= MAX_FRAME + CAPTURE_BYTES + 1:
        raise ValueError("a clock stop after byte %d meets the 2,000-byte cut in the receive pipeline" % stop_at)

    if aborted and len(sent) <= MAX_FRAME:
        # the core side keeps the whole words that crossed before the clock stopped, with no FCS
        # check, and the loss of 8 to 11 bytes leaves one multiple of four in range
        length = max(0, len(sent) - ABORT_LOSS_MIN) // WORD_BYTES * WORD_BYTES
        return EndStatus(length, 0, rx_error, 0, 1, bytes(sent[:length]))

    if len(sent) > MAX_FRAME:
        # cut at 2,000 bytes, where bytes 1,996 to 1,999 stand in for the FCS
        delivered = sent[:MAX_FRAME - FCS_BYTES]
        return EndStatus(MAX_FRAME, 0, rx_error, 1, 0, bytes(delivered))

    delivered = sent[:max(0, len(sent) - FCS_BYTES)]
    return EndStatus(len(sent), int(not fcs_ok(sent)), rx_error, 0, 0, bytes(delivered))
