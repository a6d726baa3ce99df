# ============================================================================
# model.mk : reference model, Murphi models and directed cases
# ============================================================================

MODEL_BUILD  := build/model
MODEL_RUN    := sh model/murphi/run.sh
MODEL_WRITER := model/murphi/line_writer.m
MODEL_REASM  := model/murphi/reassembly.m

# Sizes of the line writer's second run: 8-byte units, so beats straddle
# lines. Its liveness proof alone takes over five minutes, so it is left out
# there and deadlock is checked at the aligned size.
MODEL_STRADDLE := 's/^  UPB: .*/  UPB: 2;/' 's/^  UPL: .*/  UPL: 4;/' \
                  's/^  MAXU: .*/  MAXU: 8;/' \
                  's/^  LEN_SHORT: .*/  LEN_SHORT: 5;/' \
                  's/^  LEN_LONG: .*/  LEN_LONG: 5;/' \
                  's/^  ALLOW_STRAY: .*/  ALLOW_STRAY: false;/' \
                  '/^liveness/,$$d'

# Sizes of the reassembly model's further runs: three tags, two slots and
# two lanes without resets; two slots with resets, where the liveness proof
# alone would pass five minutes; and two close flash resets.
MODEL_SLOTS := 's/^  NTAG: .*/  NTAG: 3;/' 's/^  NSLOT: .*/  NSLOT: 2;/' \
               's/^  NLANE: .*/  NLANE: 2;/' 's/^  DEPTH: .*/  DEPTH: 2;/' \
               's/^  FLASH_RESETS: .*/  FLASH_RESETS: 0;/' \
               's/^  CORE_RESETS: .*/  CORE_RESETS: 0;/'
MODEL_TWO_SLOTS := 's/^  NSLOT: .*/  NSLOT: 2;/' '/^liveness/,$$d'
MODEL_CLOSE := 's/^  FLASH_RESETS: .*/  FLASH_RESETS: 2;/' \
               's/^  CORE_RESETS: .*/  CORE_RESETS: 0;/' \
               's/^  EXCESSES: .*/  EXCESSES: 0;/'

.PHONY: model model-reference model-line-writer model-reassembly cases

model: model-reference model-line-writer model-reassembly

# ============================================================================
# Reference model
# ============================================================================

model-reference:
	python3 model/dcmp_ref.py --self-test

# ============================================================================
# Line writer model
# ============================================================================

model-line-writer:
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer pass ""
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer_straddle pass "" \
	  $(MODEL_STRADDLE)
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer_bug1 fail \
	  "dispatch reads a unit that is not the extent's" 's/^  BUG: 0;/  BUG: 1;/'
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer_bug2 fail \
	  "dispatch reads a unit that is not the extent's" 's/^  BUG: 0;/  BUG: 2;/'
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer_bug3 fail \
	  "completion before the last write reached the bank" 's/^  BUG: 0;/  BUG: 3;/'
	$(MODEL_RUN) $(MODEL_WRITER) $(MODEL_BUILD)/line_writer writer_bug4 fail \
	  "count differs from the units taken" 's/^  BUG: 0;/  BUG: 4;/'

# ============================================================================
# Reassembly protocol model
# ============================================================================

# Without the command hold, two close flash resets deadlock dispatch.
# Without the take level, or with a core reset that the write side sees
# only after the core logic has left reset, the flush deadlocks.
model-reassembly:
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm pass ""
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_slots pass "" \
	  $(MODEL_SLOTS)
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_two_slots pass "" \
	  $(MODEL_TWO_SLOTS)
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_close_resets pass "" \
	  $(MODEL_CLOSE)
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_close_resets_no_hold fail \
	  "liveness property" $(MODEL_CLOSE) 's/^  CMD_HOLD: .*/  CMD_HOLD: false;/'
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_no_take fail \
	  "liveness property" 's/^  TAKE: .*/  TAKE: false;/'
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_no_core_seen fail \
	  "liveness property" 's/^  CORE_SEEN: .*/  CORE_SEEN: false;/'
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_bug1 fail \
	  "flush ate a new fragment" 's/^  BUG: 0;/  BUG: 1;/'
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_bug2 fail \
	  "fragment landed in another extent" 's/^  BUG: 0;/  BUG: 2;/'
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_bug3 fail \
	  "dispatch out of command order" 's/^  BUG: 0;/  BUG: 3;/' $(MODEL_SLOTS)
	$(MODEL_RUN) $(MODEL_REASM) $(MODEL_BUILD)/reassembly reasm_bug4 fail \
	  "liveness property" 's/^  BUG: 0;/  BUG: 4;/'

# ============================================================================
# Directed cases
# ============================================================================

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/dcmp_ref.py --check-case tests/cases/*.case
