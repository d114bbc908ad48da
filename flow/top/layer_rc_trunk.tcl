# trunk rule: double spacing at minimum width, the stock tree builder's rule on this kit
set trunk_rule {1.0 2.0}
