from .constants import CLASSES, META_LAST_ERROR, META_LAST_FULL, META_LAST_PARTIAL, PORTS


class OutputTagger:
    """Cell output tags: start of packet per port and class, end, bytes, error."""

    def __init__(self):
        self.start = [[True] * CLASSES for _ in range(PORTS)]

    def tag(self, port, cls, data, meta):
        sop = self.start[port][cls]
        eop = meta != 0
        count = 31
        err = False
        if meta == META_LAST_ERROR:
            err = True
        elif meta == META_LAST_PARTIAL:
            count = data[31] & 0x1F
            err = bool(data[31] & 0x80)
        elif meta != META_LAST_FULL and eop:
            raise ValueError(meta)
        self.start[port][cls] = eop
        return {
            "valid": 1,
            "data": bytes(data),
            "port": port,
            "class": cls,
            "sop": int(sop),
            "eop": int(eop),
            "bytes": count,
            "err": int(err),
        }

    @staticmethod
    def idle():
        return {"valid": 0, "data": bytes(32), "port": 0, "class": 0, "sop": 0, "eop": 0, "bytes": 0, "err": 0}
