# Final DEF of release 1.2's top, from a clean rebuild of commit 62bbc8b (make eco-digests)
9e46098f04dd0addedca04bfcfd8f5954407e26dd9ab368afa630bb313ae5459  build/cuanza_ttd/final/cuanza_ttd.def
