# talus_model build
BUILD ?= ../build/model
VECTORS ?= ../build/vectors
CASES ?= ../tests/cases
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
SOURCES := main.cpp talus_model.cpp batch.cpp scene.cpp engine_vectors.cpp scenario.cpp scenes.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
MODEL := $(BUILD)/talus_model
CASE_NAMES := $(notdir $(patsubst %/,%,$(wildcard $(CASES)/*/)))

.PHONY: all vectors engine-vectors scenes clean

all: $(MODEL)

$(MODEL): $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD)/%.o: %.cpp talus_model.h scene.h commands.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD):
	mkdir -p $@

vectors: $(MODEL)
	@[ -n "$(CASE_NAMES)" ] || { echo "vectors: no case folders under $(CASES)"; exit 1; }
	@for name in $(CASE_NAMES); do \
	  [ -f $(CASES)/$$name/scenario.txt ] || { echo "vectors: $$name has no scenario.txt"; exit 1; }; \
	  echo "vectors: $$name"; \
	  mkdir -p $(VECTORS)/$$name || exit 1; \
	  $(MODEL) vectors --case $(CASES)/$$name --out $(VECTORS)/$$name || exit 1; \
	done

engine-vectors: $(MODEL)
	mkdir -p $(VECTORS)/engine
	$(MODEL) engine-vectors --count 2000 --seed 1 --out $(VECTORS)/engine

# full-size scenes, outside CI
SCENES := nominal roi thesis edges shake
scenes: $(MODEL)
	mkdir -p $(BUILD)/scenes
	@for scene in $(SCENES); do \
	  echo "scenes: $$scene"; \
	  $(MODEL) scenes --scene $$scene --frames 60 --seed 1 > $(BUILD)/scenes/$$scene.txt || exit 1; \
	  tail -9 $(BUILD)/scenes/$$scene.txt; \
	done

clean:
	rm -rf $(BUILD)
