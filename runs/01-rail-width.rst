Run 01: rail width from trial synthesis
=======================================

The engine word length is the main sizing parameter of the chip. We synthesized the whole
top (pads, nine SRAMs, every unit) at the slow corner with the functional constraints, once at
RAIL_WIDTH = 12 and once at 14, from the RTL of commit ded3efb with only the width changed.
The units had been synthesized alone before at 12, 14 and 16 bits.

=========== =============== ======================= =========== ============================
RAIL_WIDTH  cells           cells without buffers   registers   source
                            and ties
=========== =============== ======================= =========== ============================
12          34,710          33,448                  5,394       whole chip
14          41,080          39,724                  5,890       whole chip
16          about 46,000    not synthesized         not known   engine (21,634 cells) and
                                                                canceller (20,693) alone
=========== =============== ======================= =========== ============================

The engine and the canceller hold 97% of the cells. Each of them has its cost in the
multipliers (three twiddle multipliers in the engine, eleven real products and a twiddle
multiplier in the canceller), which grow with the square of the width.

Decision: RAIL_WIDTH = 12, the width nearest the planned 32,000 cells. No width in the
accepted range of 12 to 16 reaches 32,000 itself; 12 bits gives 34,710 cells, 8.5% over the
estimate. Throughput does not depend on the width.

Not checked here: timing. The worst slack that synthesis reports (-3.86 ns) is on the DAC
output ports, which synthesis times with an ideal clock, so the forwarded dac_clk has no
insertion delay yet. Core-clock paths are judged after placement.
