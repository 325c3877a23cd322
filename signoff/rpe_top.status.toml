# The TAP of releases 1.0 to 2.0 captures the banks' fail bits directly.
# They stand still from the end of a BIST run until the next run or a core
# reset, which clears them while the synchronized done still reads 1 for
# up to two tck edges.
[[crossing]]
scheme = "other"
from = ["g_bank[*].u_bank.bist_fail"]
to = ["u_ctrl.u_tap.data_shift"]
reason = "the fail bits are sticky and stand still from the end of a BIST run until the next run or a core reset; the tester reads MBIST_STATUS after the synchronized done bit is set, and a capture in the two tck periods after a core reset can read done with cleared fail bits"
