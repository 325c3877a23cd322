# The mended TAP captures the fail bits that the BIST sequencer took as
# done rose, which a core reset leaves as they are.
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_bist_sequencer.result_fail"]
to = ["u_ctrl.u_tap.data_shift"]
reason = "the fail bits of the last run are held in the core from the edge where done rises and change only when done rises again, at the end of a run of 1,700 core cycles that a rise of the run bit requested; a core reset leaves them. The capture takes them only with the synchronized done, which reads 1 only if done was 1 two tck edges before. A request lowers done within four core cycles of the falling tck edge that raises the run bit, before the next rising edge, and MBIST_STATUS is captured only after a change of instruction, at least six tck edges later"
