# Coefficient set model

from forward import IDENTITY_SET, NUM_COEFS, NUM_PROBES

SET_SHADOW = 0
SET_LAST_GOOD = 1
SET_ACTIVE = 2
REASON_NO_VALID_SET = 5


class CoefficientSets:
    """Active, shadow and last-good sets of every probe.

    Sets are tuples of eight (re, im) pairs. The memory is not reset, so a
    word that was never written reads as None.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = [IDENTITY_SET for _ in range(NUM_PROBES)]
        self.shadow = [[None] * NUM_COEFS for _ in range(NUM_PROBES)]
        self.last_good = [[None] * NUM_COEFS for _ in range(NUM_PROBES)]
        self.written = [set() for _ in range(NUM_PROBES)]
        self.shadow_valid = [False] * NUM_PROBES
        self.last_good_valid = [False] * NUM_PROBES

    def coef_write(self, probe, index, coef):
        self.shadow[probe][index] = tuple(coef)
        self.written[probe].add(index)
        if len(self.written[probe]) == NUM_COEFS:
            self.shadow_valid[probe] = True

    def coef_read(self, probe, set_select, index):
        if set_select == SET_SHADOW:
            return self.shadow[probe][index]
        if set_select == SET_LAST_GOOD:
            return self.last_good[probe][index]
        if set_select == SET_ACTIVE:
            return self.active[probe][index]
        raise ValueError("set select 3 is not defined")

    def commit(self, probe):
        """COMMIT. Returns 0, or the CMD_ERROR reason."""
        if not self.shadow_valid[probe]:
            return REASON_NO_VALID_SET

        # Save the active set, then load the shadow set
        self.last_good[probe] = list(self.active[probe])
        self.last_good_valid[probe] = True
        self.active[probe] = tuple(self.shadow[probe])
        return 0

    def revert(self, probe):
        """REVERT. Returns 0, or the CMD_ERROR reason."""
        if not self.last_good_valid[probe]:
            return REASON_NO_VALID_SET
        self.active[probe] = tuple(self.last_good[probe])
        return 0

    def swap(self, probe, new_set):
        """Swap at the end of a successful update."""
        self.shadow[probe] = [tuple(coef) for coef in new_set]
        self.written[probe] = set(range(NUM_COEFS))
        self.shadow_valid[probe] = True
        assert self.commit(probe) == 0
