lancers_nlc-01: first synthesis of the top level
================================================

The top was synthesized with the tile as a black box (its RTL stays in the
file list), from the RTL of commit ced4c1b (``make synth-top``).

======================  ===========  ===========
figure                  estimate     synthesized
======================  ===========  ===========
cells of its own        14,000       5,744
flops                   \-           2,336
setup estimate          \-           met, +42 ps
======================  ===========  ===========

The top's own logic is less than half the estimate. Its largest parts are
the second-layer delay of the sequencer (192 flops), the broadcast stages of
the word and the samples, the collector's hold registers and the delay
line's flags. The corrected planned size is 12,000 placed cells of its own
(11,713 after placement, run lancers_nlc-02).
