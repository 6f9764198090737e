[[coverage.exclude]]
module = "hse_seq"
text = ["default:"]
reason = "the tile state is a three-bit register that only ever holds one of its five named states, so the default arm of its case can't be reached"
