# Bad settings: partition signals allowed up to TopMetal1

export MAX_ROUTING_LAYER = TopMetal1
