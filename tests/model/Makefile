# Model unit tests
BUILD ?= ../../build/verify/model_tests
MODEL_DIR ?= ../../model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
MODEL_SOURCES := $(MODEL_DIR)/talus_model.cpp $(MODEL_DIR)/batch.cpp
TEST := $(BUILD)/test_model

.PHONY: all test clean

all: test

$(TEST): test_model.cpp $(MODEL_SOURCES) $(MODEL_DIR)/talus_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) -o $@ test_model.cpp $(MODEL_SOURCES)

$(BUILD):
	mkdir -p $@

test: $(TEST)
	$(TEST)

clean:
	rm -rf $(BUILD)
