# Code that no input reaches, left out of the coverage count

[[coverage.exclude]]
module = "ppu_sample_input"
text = ["end else if (pace_q != '0) begin"]
reason = "With eight lanes a beat takes one cycle, so PACE_LAST is zero and pace_q never leaves zero. The branch only serves fewer lanes, which the plan rules out."

[[coverage.exclude]]
module = "ppu_walker"
text = ["end else if (start) begin"]
reason = "The sequencer raises walk_start two cycles after the walker's done pulse, and the walker returns to IDLE with that pulse, so start never arrives while a walk is running."
