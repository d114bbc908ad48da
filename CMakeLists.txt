cmake_minimum_required(VERSION 3.16)
project(gresik_cts VERSION 2.0 LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)

if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()

# gcc 12 miscompiles under -march=native on some hosts, so the flags stay generic
set(CMAKE_CXX_FLAGS_RELEASE "-O2 -DNDEBUG")

add_compile_definitions(GRESIK_VERSION="${PROJECT_VERSION}")

enable_testing()

add_subdirectory(engine)

if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/ext/CMakeLists.txt)
  add_subdirectory(ext)
endif()
