BUILD ?= $(abspath ../build/model_cc)
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -pedantic

LIBRARY_SOURCES := packet.cpp files.cpp forwarding.cpp judge.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := $(wildcard *.hpp)

.PHONY: all test clean

all: $(BUILD)/judge $(BUILD)/model_test

$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/judge: $(LIBRARY_OBJECTS) $(BUILD)/main.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/model_test: $(LIBRARY_OBJECTS) $(BUILD)/model_test.o
	$(CXX) $(CXXFLAGS) $^ -o $@

test: all
	bash ../tests/unit/run.sh

clean:
	rm -rf $(BUILD)
