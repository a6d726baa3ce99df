# ============================================================================
# model.mk : reference model, Murphi models and directed cases
# ============================================================================

MODEL_BUILD  := build/model
MODEL_RUN    := sh model/murphi/run.sh
MODEL_WRITER := model/murphi/line_writer.m

# Sizes of the line writer's second run: 8-byte units, so beats straddle
# lines. Its liveness proof alone takes over five minutes, so it is left out
# there and deadlock is checked at the aligned size.
MODEL_STRADDLE := 's/^  UPB: .*/  UPB: 2;/' 's/^  UPL: .*/  UPL: 4;/' \
                  's/^  MAXU: .*/  MAXU: 8;/' \
                  's/^  LEN_SHORT: .*/  LEN_SHORT: 5;/' \
                  's/^  LEN_LONG: .*/  LEN_LONG: 5;/' \
                  's/^  ALLOW_STRAY: .*/  ALLOW_STRAY: false;/' \
                  '/^liveness/,$$d'

.PHONY: model model-reference model-line-writer cases

model: model-reference model-line-writer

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
# Directed cases
# ============================================================================

cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/dcmp_ref.py --check-case tests/cases/*.case
