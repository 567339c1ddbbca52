2a\

