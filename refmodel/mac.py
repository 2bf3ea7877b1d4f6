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


def receive(frame, er_at=-1, stop_at=-1, reset_at=-1):
    """End status and delivered bytes of a frame as the MAC hands it to the lane.

    frame holds every byte from the destination address to the last FCS byte.
    stop_at is the last byte sent before the receive clock stops, and reset_at
    the last byte whose rising edge comes before the port's receive domain
    reset. An aborted frame delivers exactly its length in bytes, a whole
    number of words."""
    if reset_at >= 0:
        if stop_at >= 0 or er_at >= 0:
            raise ValueError("a frame cut by a receive reset takes no clock stop and no receive error")
        if reset_at % WORD_BYTES != 2 or not RESET_LOSS <= reset_at < min(len(frame) - 1, MAX_FRAME):
            raise ValueError("a receive reset after byte %d does not leave whole words in a known state" % reset_at)
        length = reset_at - RESET_LOSS
        return EndStatus(length, 0, 0, 0, 1, bytes(frame[:length]))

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
